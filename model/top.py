# Top reference model

from collections import deque

from model.shard import ADD_EVENT, ADD_FLOW_CLASS, ADD_QUANTUM, Shard

NUM_CORES = 64
NUM_SHARDS = 4
GROUP_SIZE = 16

OP_EVENT = 0
OP_FLOW_CLASS = 1
OP_QUANTUM = 2
OP_CLASS_SET = 3

IDLE = "idle"
WAITING = "waiting"
SENT = "sent"
BOUND = "bound"


def flow_of_tag(tag):
    return (tag & 0x7FF) ^ (tag >> 11 & 0x7FF) ^ (tag >> 22 & 0x3FF)


def shard_of_flow(flow):
    return flow & 0x3


def slot_of_flow(flow):
    return flow >> 2 & 0x1FF


def event_word(tag, desc, cost):
    return OP_EVENT << 126 | (cost & 0x3FFF) << 72 | (desc & ((1 << 40) - 1)) << 32 | tag & 0xFFFFFFFF


def flow_class_word(tag, cls):
    return OP_FLOW_CLASS << 126 | (cls & 0xF) << 32 | tag & 0xFFFFFFFF


def quantum_word(cls, quantum):
    return OP_QUANTUM << 126 | (quantum & 0x1FFFF) << 4 | cls & 0xF


def class_set_word(core, class_set):
    return OP_CLASS_SET << 126 | (class_set & 0xFFF) << 6 | core & 0x3F


class CoreEntry:
    def __init__(self):
        self.state = IDLE
        self.flow = 0
        self.pending = False


class Top:
    """Top level at transaction level: ingress, per-core table, class sets and four shards."""

    def __init__(self, num_classes=8):
        self.num_classes = num_classes
        self.all_classes = (1 << num_classes) - 1
        self.reset()

    def reset(self):
        self.shards = [Shard(self.num_classes) for _ in range(NUM_SHARDS)]
        for shard in self.shards:
            shard.sweep_left = 0
        self.cores = [CoreEntry() for _ in range(NUM_CORES)]
        self.class_sets = [self.all_classes] * NUM_CORES
        self.adds = [deque() for _ in range(NUM_SHARDS)]
        self.releases = [deque() for _ in range(NUM_SHARDS)]
        self.pointers = [0] * NUM_SHARDS
        self.parked_core = [None] * NUM_SHARDS
        self.cycle = 0
        self.grants = []
        self.dropped_requests = 0
        self.dropped_releases = 0
        self.dropped_class_sets = 0

    # Ingress decode

    def ingress(self, word):
        opcode = word >> 126 & 0x3
        if opcode == OP_EVENT:
            flow = flow_of_tag(word & 0xFFFFFFFF)
            desc = word >> 32 & ((1 << 40) - 1)
            cost = word >> 72 & 0x3FFF
            data = cost << 40 | desc
            self.adds[shard_of_flow(flow)].append((ADD_EVENT, slot_of_flow(flow), data))
        elif opcode == OP_FLOW_CLASS:
            flow = flow_of_tag(word & 0xFFFFFFFF)
            cls = word >> 32 & 0xF
            if cls < self.num_classes:
                self.adds[shard_of_flow(flow)].append((ADD_FLOW_CLASS, slot_of_flow(flow), cls))
        elif opcode == OP_QUANTUM:
            data = word & 0x1FFFFF
            for queue in self.adds:
                queue.append((ADD_QUANTUM, 0, data))
        else:
            self.write_class_set(word & 0x3F, word >> 6 & 0xFFF)

    def write_class_set(self, core, class_set):
        """Apply a class-set write unless it would leave a class in no core's set."""
        class_set &= self.all_classes
        covered = class_set
        for other in range(NUM_CORES):
            if other != core:
                covered |= self.class_sets[other]
        if covered != self.all_classes:
            self.dropped_class_sets += 1
            return False
        self.class_sets[core] = class_set
        return True

    # Core ports

    def core_request(self, core):
        entry = self.cores[core]
        if entry.state == IDLE:
            entry.state = WAITING
            return True
        if entry.state == BOUND and not entry.pending:
            entry.pending = True
            return True
        self.dropped_requests += 1
        return False

    def core_release(self, core, flow):
        entry = self.cores[core]
        if entry.state != BOUND or entry.flow != flow:
            self.dropped_releases += 1
            return False
        if entry.pending:
            entry.state = WAITING
            entry.pending = False
        else:
            entry.state = IDLE
        self.releases[shard_of_flow(flow)].append((core, slot_of_flow(flow)))
        return True

    def core_cycle(self, requests=(), releases=()):
        """Take one cycle's releases before its requests, as a bound core's pair leaves it waiting."""
        for core, flow in releases:
            self.core_release(core, flow)
        for core in requests:
            self.core_request(core)

    # Request dispatch

    def dispatch(self, shard_index):
        shard = self.shards[shard_index]
        if not shard.ready("req"):
            return None
        group = (shard_index + self.cycle) % NUM_SHARDS
        start = self.pointers[shard_index]
        order = [group * GROUP_SIZE + (start + step) % GROUP_SIZE for step in range(GROUP_SIZE)]
        waiting = [core for core in order if self.cores[core].state == WAITING]
        chosen = None
        parked_choice = False
        for core in waiting:
            if self.class_sets[core] & shard.cls_ready:
                chosen = core
                break
        if chosen is None and self.parked_core[shard_index] is None:
            ready_anywhere = 0
            for other in self.shards:
                ready_anywhere |= other.cls_ready
            for core in waiting:
                if self.class_sets[core] & shard.cls_parked and not self.class_sets[core] & ready_anywhere:
                    chosen = core
                    parked_choice = True
                    break
        if chosen is None:
            return None
        self.pointers[shard_index] = (chosen % GROUP_SIZE + 1) % GROUP_SIZE
        self.cores[chosen].state = SENT
        if parked_choice:
            self.parked_core[shard_index] = chosen
        shard.present("req", (chosen, self.class_sets[chosen]))
        return chosen

    # Grant return

    def collect(self, shard_index):
        result = self.shards[shard_index].take_output()
        if result is None:
            return
        core = result[1]
        entry = self.cores[core]
        assert entry.state == SENT, "grant or miss for a core that was not sent"
        if self.parked_core[shard_index] == core:
            self.parked_core[shard_index] = None
        if result[0] == "miss":
            entry.state = WAITING
            return
        flow = result[2] << 2 | shard_index
        for other in self.cores:
            assert not (other.state == BOUND and other.flow == flow), "flow bound to two cores"
        entry.state = BOUND
        entry.flow = flow
        self.grants.append((self.cycle, core, flow, result[3]))

    # Cycle

    def step(self):
        for index, shard in enumerate(self.shards):
            if self.adds[index] and shard.ready("add"):
                shard.present("add", self.adds[index].popleft())
            if self.releases[index] and shard.ready("rel"):
                shard.present("rel", self.releases[index].popleft())
            self.dispatch(index)
        for index, shard in enumerate(self.shards):
            shard.step()
            self.collect(index)
        self.cycle += 1

    def run(self, cycles):
        for _ in range(cycles):
            self.step()
