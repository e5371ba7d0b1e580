# Top model tests

import random

import pytest

from model.shard import package_num_classes
from model.top import (
    BOUND,
    IDLE,
    SENT,
    WAITING,
    Top,
    class_set_word,
    event_word,
    flow_class_word,
    flow_of_tag,
    quantum_word,
    shard_of_flow,
    slot_of_flow,
)


def bits_of(value, width):
    return [value >> index & 1 for index in range(width)]


def test_hash_against_bitwise_fold():
    rng = random.Random(11)
    for _ in range(500):
        tag = rng.randrange(1 << 32)
        bits = bits_of(tag, 32)
        expected = 0
        for index in range(11):
            bit = bits[index] ^ bits[11 + index]
            if index < 10:
                bit ^= bits[22 + index]
            expected |= bit << index
        assert flow_of_tag(tag) == expected


def test_hash_examples():
    assert flow_of_tag(0x12345678) == 0x0BA
    assert flow_of_tag(0) == 0
    assert flow_of_tag(0xFFFFFFFF) == 0x3FF
    assert flow_of_tag(1 << 11) == 1 and flow_of_tag(1 << 22) == 1
    flow = flow_of_tag(0x12345678)
    assert shard_of_flow(flow) == 2 and slot_of_flow(flow) == 0x2E


def test_ingress_decode_routes_by_shard():
    top = Top()
    top.ingress(event_word(0x12345678, 0xABCDE12345, 777))
    assert list(top.adds[2]) == [(0, 0x2E, 777 << 40 | 0xABCDE12345)]
    top.ingress(flow_class_word(0x12345678, 5))
    top.ingress(flow_class_word(0x12345678, 8))
    assert list(top.adds[2])[1:] == [(1, 0x2E, 5)]
    top.ingress(quantum_word(3, 30000))
    assert all(queue[-1] == (2, 0, 30000 << 4 | 3) for queue in top.adds)


def test_ingress_ignores_unused_bits():
    top = Top()
    word = event_word(7, 1, 2) | 0xFFF << 100 | 0xF << 86
    top.ingress(word)
    assert list(top.adds[3]) == [(0, 1, 2 << 40 | 1)]


def test_class_set_write_and_coverage():
    top = Top()
    for core in range(1, 64):
        top.ingress(class_set_word(core, 0b11111110))
    assert top.class_sets[1] == 0b11111110 and top.dropped_class_sets == 0

    # Drop the write that would leave class 0 in no core's set
    top.ingress(class_set_word(0, 0b00000010))
    assert top.dropped_class_sets == 1 and top.class_sets[0] == 0xFF
    top.ingress(class_set_word(0, 0b00000001))
    assert top.class_sets[0] == 0b00000001

    # Ignore set bits at NUM_CLASSES and above
    top.ingress(class_set_word(5, 0xF01))
    assert top.class_sets[5] == 0x01


@pytest.mark.parametrize("cls", [0, 11])
@pytest.mark.parametrize(
    "written, stored", [(0, 16383), (16382, 16383), (16383, 16383), (16384, 16384), (131071, 131071)]
)
def test_quantum_word_cases_reach_every_shard(cls, written, stored):
    top = Top(package_num_classes())
    top.ingress(quantum_word(cls, written))
    assert all(queue[-1] == (2, 0, written << 4 | cls) for queue in top.adds)
    top.run(12)
    assert not any(top.adds) and not any(shard.queues["add"] for shard in top.shards)
    for shard in top.shards:
        assert shard.drr.quantum[cls] == stored
        assert shard.drr.quantum[:cls] + shard.drr.quantum[cls + 1:] == [16384] * 11


@pytest.mark.parametrize("cls", [12, 15])
def test_quantum_word_to_absent_class_is_ignored_by_every_shard(cls):
    top = Top(package_num_classes())
    top.ingress(quantum_word(cls, 2048))
    top.ingress(quantum_word(cls, 20000))
    assert all(len(queue) == 2 for queue in top.adds)
    top.run(12)
    assert not any(top.adds) and not any(shard.queues["add"] for shard in top.shards)
    assert all(shard.drr.quantum == [16384] * 12 for shard in top.shards)


def test_request_table():
    top = Top()
    assert top.core_request(3) and top.cores[3].state == WAITING
    assert not top.core_request(3)
    top.cores[3].state = SENT
    assert not top.core_request(3)
    top.cores[3].state = BOUND
    top.cores[3].flow = 100
    assert top.core_request(3) and top.cores[3].pending
    assert not top.core_request(3)
    assert top.dropped_requests == 3


def test_request_accepted_while_bound_waits_on_release():
    top = Top()
    entry = top.cores[9]
    entry.state = BOUND
    entry.flow = 77
    assert top.core_request(9)
    assert entry.state == BOUND and entry.pending
    assert top.core_release(9, 77)
    assert entry.state == WAITING and not entry.pending


def test_release_checks():
    top = Top()
    assert not top.core_release(4, 10)
    top.cores[4].state = BOUND
    top.cores[4].flow = 10
    assert not top.core_release(4, 11)
    assert not top.core_release(5, 10)
    assert top.core_release(4, 10)
    assert top.cores[4].state == IDLE
    assert list(top.releases[2]) == [(4, 2)]
    assert top.dropped_releases == 3


def test_release_and_request_in_one_cycle():
    top = Top()
    top.cores[1].state = BOUND
    top.cores[1].flow = 20
    top.core_cycle(requests=[1], releases=[(1, 20)])
    assert top.cores[1].state == WAITING and not top.cores[1].pending


def test_miss_returns_core_to_waiting():
    top = Top()
    top.ingress(class_set_word(1, 0b10))
    top.core_request(1)
    top.shards[0].present("req", (1, 0b10))
    top.cores[1].state = SENT
    for _ in range(6):
        top.shards[0].step()
        top.collect(0)
    assert top.cores[1].state == WAITING


def test_group_rotation_offers_each_core_to_one_shard():
    top = Top()
    for shard in range(4):
        top.shards[shard].add(0, 1, 1)
    for cycle in range(8):
        top.cycle = cycle
        top.cores[21].state = WAITING
        takers = [shard for shard in range(4) if top.dispatch(shard) == 21]
        assert takers == [(1 - cycle) % 4]
        for shard in range(4):
            top.shards[shard].queues["req"].clear()


def test_parked_choice_limited_to_one_outstanding():
    top = Top()
    shard = top.shards[0]
    shard.add(0, 1, 1)
    shard.add(0, 1, 2)
    shard.queues["req"].append((0, (60, 0xFF)))
    assert shard.dequeue()[0] == "gnt"
    assert shard.cls_ready == 0 and shard.cls_parked == 1
    top.cycle = 0
    for core in (0, 1):
        top.cores[core].state = WAITING
    assert top.dispatch(0) == 0
    assert top.parked_core[0] == 0
    assert top.dispatch(0) is None


def test_parked_choice_skips_a_core_with_a_class_ready_elsewhere():
    top = Top()
    parked = top.shards[2]
    parked.add(0, 1, 1)
    parked.add(0, 1, 2)
    parked.queues["req"].append((0, (60, 0xFF)))
    assert parked.dequeue()[0] == "gnt"
    assert parked.cls_parked == 1
    top.shards[1].add(0, 5, 3)
    assert top.shards[1].cls_ready == 1
    top.class_sets[16] = 0x001
    top.cores[16].state = WAITING
    for cycle in range(4):
        top.cycle = cycle
        taken = top.dispatch(2)
        assert taken is None
        assert top.parked_core[2] is None
    top.cycle = 0
    assert top.dispatch(1) == 16


def test_end_to_end_order_and_ownership():
    rng = random.Random(5)
    top = Top()
    for core in range(64):
        top.ingress(class_set_word(core, rng.randrange(1, 256)))
    tags = [rng.randrange(1 << 32) for _ in range(40)]
    for tag in tags:
        top.ingress(flow_class_word(tag, rng.randrange(8)))
    sent = {}
    received = {}
    held = {}
    sequence = 0
    for cycle in range(6000):
        if cycle < 4000 and rng.random() < 0.6:
            tag = rng.choice(tags)
            flow = flow_of_tag(tag)
            top.ingress(event_word(tag, sequence, rng.randrange(1 << 14)))
            sent.setdefault(flow, []).append(sequence)
            sequence += 1
        requests = [core for core in range(64) if core not in held and rng.random() < 0.05]
        releases = [(core, flow) for core, flow in held.items() if rng.random() < 0.2]
        for core, flow in releases:
            del held[core]
        top.core_cycle(requests, releases)
        count = len(top.grants)
        top.step()
        for _, core, flow, desc in top.grants[count:]:
            assert core not in held, "core bound to two flows"
            assert flow not in held.values(), "flow bound to two cores"
            held[core] = flow
            received.setdefault(flow, []).append(desc)
    for flow, descs in received.items():
        assert descs == sent[flow][: len(descs)], "events out of order"
    assert sum(len(descs) for descs in received.values()) == sequence


def test_stale_release_after_reset_is_dropped():
    top = Top()
    top.ingress(event_word(40, 0x99, 5))
    top.core_request(2)
    top.run(20)
    assert top.cores[2].state == BOUND
    flow = top.cores[2].flow
    top.reset()
    assert not top.core_release(2, flow)
    assert all(entry.state == IDLE for entry in top.cores)
    assert top.class_sets == [0xFF] * 64
