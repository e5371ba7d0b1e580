"""Hand-off set-up shared by the constraint writer and the check"""

import hashlib
import json
import os
import string
import subprocess
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

# Build folder and sign-off name suffix of the speed grade, as make sets them
BUILD_DIR = os.environ.get("BUILD_DIR", "build")
GRADE_SUFFIX = os.environ.get("GRADE_SUFFIX", "")

# An ECO's folder with its slash, and the suffix that its runs add to each level's name
ECO_ROOT = os.environ.get("ECO_ROOT", "")
ECO_TAG = os.environ.get("ECO_TAG", "")

# Layouts that the hand-off reads: the base's, or an ECO's under its folder
LAYOUT_DIR = f"{ECO_ROOT}{BUILD_DIR}/layout"

# Sign-off's corners where a configuration lists none, from the Corners section of its block help
KIT_CORNERS = {"asap7": [("SS", "slow"), ("TT", "typical"), ("FF", "fast")]}
ROLE_WORDS = {"slow": ("ss", "slow", "wc"), "typical": ("tt", "typ", "tc"), "fast": ("ff", "fast", "bc")}


class SetupError(Exception):
    pass


def read_config(path, variables):
    """A configuration file with its included files merged, the file's own entries first."""
    config = tomllib.loads(path.read_text())
    for key, value in config.get("vars", {}).items():
        variables.setdefault(key, value)
    included = config.pop("include", [])
    for name in [included] if isinstance(included, str) else included:
        part = read_config(ROOT / expand(name, variables), variables)
        for key, value in part.items():
            if isinstance(value, list) and isinstance(config.get(key), list):
                config[key] = config[key] + value
            elif isinstance(value, dict) and isinstance(config.get(key), dict):
                config[key] = {**value, **config[key]}
            else:
                config.setdefault(key, value)
    return config


def load_config(level):
    """The level's sign-off configuration with its included files merged, at the grade that GRADE names.

    An ECO's design is read through the level's own configuration with the entries of [vars] that
    the ECO's run sets: ECO_ROOT is its folder and ECO_TAG the suffix of its run's name.
    """
    path = ROOT / "signoff" / f"{level}.toml"
    if not path.is_file():
        raise SetupError(f"no sign-off configuration {path}")
    variables = {}
    if os.environ.get("GRADE"):
        variables["grade"] = os.environ["GRADE"]
    if ECO_ROOT:
        variables.update(root=ECO_ROOT, label=f"{level}{ECO_TAG}", shard_root=ECO_ROOT,
                         shard_label=f"sch_shard{ECO_TAG}")
    config = read_config(path, variables)
    config["vars"] = variables
    return expand(config, variables)


def expand(value, variables):
    """A configuration value with its $name entries of [vars] filled in."""
    if isinstance(value, str):
        return string.Template(value).safe_substitute(variables)
    if isinstance(value, list):
        return [expand(item, variables) for item in value]
    if isinstance(value, dict):
        return {key: expand(item, variables) for key, item in value.items()}
    return value


def signoff_folder(level):
    """Sign-off's default report folder of a level at the speed grade."""
    return ROOT / "build" / "signoff" / f"{level}{ECO_TAG}{GRADE_SUFFIX}"


def role_of(name):
    first = name.lower().split("_")[0]
    for role, words in ROLE_WORDS.items():
        if first in words:
            return role
    raise SetupError(f"corner {name} has no role and none can be told from its name")


def corners(config):
    """[(corner, role)] of sign-off, from [[corner]] or the kit's defaults."""
    listed = config.get("corner", [])
    if listed:
        return [(entry["name"], entry.get("role") or role_of(entry["name"])) for entry in listed]
    kit = config.get("kit")
    if kit not in KIT_CORNERS:
        raise SetupError(f"the configuration lists no [[corner]] and kit {kit!r} has no known defaults")
    return KIT_CORNERS[kit]


def modes(config):
    """[(mode, sdc files, vars, corners)]; corners as in corners()."""
    every = corners(config)
    found = []
    for entry in config.get("mode", []):
        wanted = entry.get("corners")
        chosen = [corner for corner in every if wanted is None or corner[0] in wanted]
        if wanted and len(chosen) != len(wanted):
            raise SetupError(f"mode {entry['name']} names corners outside {[name for name, _ in every]}")
        found.append((entry["name"], [ROOT / name for name in entry["sdc"]], entry.get("vars", {}), chosen))
    if not found:
        raise SetupError("the configuration lists no [[mode]]")
    return found


def macro_views(config, corner, role, kit_dir):
    """Liberty and LEF files of the level's macros at one corner."""
    libs, lefs = [], []
    for macro in config.get("macro", []):
        name = macro["name"]
        lib = macro.get("lib")
        if isinstance(lib, dict):
            chosen = lib.get(corner) or lib.get(role)
            if chosen is None:
                raise SetupError(f"macro {name} has no Liberty for {corner} ({role})")
            libs.append(ROOT / chosen)
        elif lib:
            libs.append(ROOT / lib)
        else:
            libs.append(kit_dir / "lib" / "NLDM" / f"{name}.lib")
        lefs.append(ROOT / macro["lef"] if "lef" in macro else kit_dir / "lef" / f"{name}.lef")
    return libs, lefs


def flow_variables(level, names):
    """Values of the layout flow's variables for a level, as the flow computes them."""
    command = ["make", "--no-print-directory", "-f", str(FLOW_HOME / "Makefile"),
               f"DESIGN_CONFIG={ROOT / 'flow' / level / 'config.mk'}",
               f"WORK_HOME={ROOT / BUILD_DIR / 'layout_work' / level}"] + [f"print-{name}" for name in names]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    values = {}
    for line in result.stdout.splitlines():
        key, _, value = line.partition(": ")
        if key in names:
            values[key] = value.split()
    missing = [name for name in names if name not in values]
    if result.returncode or missing:
        raise SetupError(f"cannot read {missing or names} from the flow: {result.stderr.strip()[-300:]}")
    return values


def kit_libs(level, corner):
    """The flow's cell Liberty files at one corner: the list whose files all carry its name."""
    lists = flow_variables(level, ["WC_NLDM_LIB_FILES", "TC_NLDM_LIB_FILES", "BC_NLDM_LIB_FILES"])
    matching = [files for files in lists.values() if files and all(f"_{corner}_" in Path(f).name for f in files)]
    if len(matching) != 1:
        raise SetupError(f"no single cell library list of the flow is for corner {corner}")
    return [Path(name) for name in matching[0]]


def kit_lefs(level):
    values = flow_variables(level, ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "PLATFORM_DIR"])
    lefs = [Path(name) for name in values["TECH_LEF"] + values["SC_LEF"] + values["ADDITIONAL_LEFS"]]
    return lefs, Path(values["PLATFORM_DIR"][0])


def gate_copies(libs, folder):
    """Replace each sequential library by its run-time copy in folder, which handoff_liberty.py writes."""
    swapped = []
    for lib in libs:
        if "_SEQ_" in lib.name:
            copy = folder / (lib.name[:-3] if lib.suffix == ".gz" else lib.name)
            if not copy.is_file():
                raise SetupError(f"no run-time copy {copy}")
            swapped.append(copy)
        else:
            swapped.append(lib)
    return swapped


def signoff_current(level):
    """Fail unless the level's sign-off run was made on the present layout, views and constraints."""
    report = signoff_folder(level) / "report.json"
    if not report.is_file():
        raise SetupError(f"no sign-off run of {level} ({report}): run make signoff first")
    inputs = json.loads(report.read_text()).get("inputs", {})
    judged = [name for name in inputs if name.startswith((f"{LAYOUT_DIR}/", "constraints/"))]
    if f"{LAYOUT_DIR}/{level}/final/{level}.def" not in judged:
        raise SetupError(f"the sign-off run of {level} names no final layout among its inputs")
    for name in judged:
        path = ROOT / name
        if not path.is_file() or hashlib.sha256(path.read_bytes()).hexdigest() != inputs[name]:
            raise SetupError(f"{name} changed since the sign-off run of {level}: run make signoff again")
