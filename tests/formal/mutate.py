#!/usr/bin/env python3
"""Write the shard RTL with one drawn mutant into a build folder."""

import argparse
import json
import pathlib
import re
import shutil
import sys

# Each mutant copies the module that holds it under a new name, edits the copy and points the one
# mutated instance at it, so the other instances of that module stay original.
MUTANTS = {
    "3": {
        "source": "rtl/shard/sch_queue.sv",
        "module": "sch_queue",
        "edits": [("assign load = (push && write_ptr == PTR_BITS'(i)) || !rst_n;",
                   "assign load = (push && write_ptr == PTR_BITS'(i)) || ((i == 1) ? 1'b0 : !rst_n);")],
        "parent": "rtl/shard/sch_shard.sv",
        "instance": "u_add_queue",
    },
    "13": {
        "source": "rtl/common/ram_1p_256x64.sv",
        "module": "ram_1p_256x64",
        "edits": [(".we_in  (we),", ".we_in  (1'b1),")],
        "parent": "rtl/shard/sch_link_store.sv",
        "instance": "u_bank1",
    },
    "27": {
        "source": "rtl/shard/sch_drr.sv",
        "module": "sch_drr",
        "edits": [("positive_next = (refilled > 0);",
                   "positive_next = (c == 5) ? ($signed({1'b0, refilled[DEFICIT_BITS-2:0]}) > 0)"
                   " : (refilled > 0);")],
        "parent": None,
        "instance": None,
    },
    "96": {
        "source": "rtl/shard/sch_ctx_store.sv",
        "module": "sch_ctx_store",
        "edits": [("bank_rd_en[b] = rd_en && (rd_slot[1:0] == 2'(b));",
                   "bank_rd_en[b] = rd_en && ((b == 1) ? 1'b1 : (rd_slot[1:0] == 2'(b)));")],
        "parent": None,
        "instance": None,
    },
    # Not equivalent: entry 1 of the add queue loads on every push
    "3bad": {
        "source": "rtl/shard/sch_queue.sv",
        "module": "sch_queue",
        "edits": [("assign load = (push && write_ptr == PTR_BITS'(i)) || !rst_n;",
                   "assign load = (push && (i == 1 || write_ptr == PTR_BITS'(i))) || !rst_n;")],
        "parent": "rtl/shard/sch_shard.sv",
        "instance": "u_add_queue",
    },
    # Not equivalent: bank 1 of the context store is never read
    "96bad": {
        "source": "rtl/shard/sch_ctx_store.sv",
        "module": "sch_ctx_store",
        "edits": [("bank_rd_en[b] = rd_en && (rd_slot[1:0] == 2'(b));",
                   "bank_rd_en[b] = rd_en && ((b == 1) ? 1'b0 : (rd_slot[1:0] == 2'(b)));")],
        "parent": None,
        "instance": None,
    },
    # Not equivalent: class 5 counts a refilled deficit of exactly 1 as used up
    "27bad": {
        "source": "rtl/shard/sch_drr.sv",
        "module": "sch_drr",
        "edits": [("positive_next = (refilled > 0);",
                   "positive_next = (c == 5) ? (refilled > 1) : (refilled > 0);")],
        "parent": None,
        "instance": None,
    },
}


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        sys.exit(f"mutate: '{old}' found {text.count(old)} times in {where}")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("out")
    parser.add_argument("--design", default="designs/sch_shard.json")
    args = parser.parse_args()

    mutant = MUTANTS[args.mutant]
    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # Copy the design's files
    files = json.loads(pathlib.Path(args.design).read_text())["files"]
    texts = {name: pathlib.Path(name).read_text() for name in files}

    # Edit a renamed copy, or the module itself when it has one instance
    source = texts[mutant["source"]]
    if mutant["parent"]:
        renamed = f"{mutant['module']}_mutant"
        copy = re.sub(rf"\bmodule\s+{mutant['module']}\b", f"module {renamed}", source)
        for old, new in mutant["edits"]:
            copy = replace_once(copy, old, new, mutant["source"])
        texts[mutant["source"]] = source + "\n" + copy

        parent = texts[mutant["parent"]]
        pattern = re.compile(rf"\b{mutant['module']}(\s*(?:#\s*\([^;]*?\))?\s*{mutant['instance']}\s*\()",
                             re.S)
        if len(pattern.findall(parent)) != 1:
            sys.exit(f"mutate: instance {mutant['instance']} not found once in {mutant['parent']}")
        texts[mutant["parent"]] = pattern.sub(rf"{renamed}\1", parent)
    else:
        for old, new in mutant["edits"]:
            source = replace_once(source, old, new, mutant["source"])
        texts[mutant["source"]] = source

    # Write the copy and its file list
    listed = []
    for name in files:
        path = out / pathlib.Path(name).name
        path.write_text(texts[name])
        listed.append(str(path))
    (out / "files.f").write_text("\n".join(listed) + "\n")
    print(f"mutate: mutant {args.mutant} written to {out}")


if __name__ == "__main__":
    main()
