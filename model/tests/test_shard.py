# Shard model tests

import random

import pytest

from model.shard import (
    ADD_EVENT,
    ADD_FLOW_CLASS,
    ADD_QUANTUM,
    BOUND,
    HOLD_TIMEOUT,
    IDLE,
    LINK_ENTRIES,
    READY,
    SWEEP_CYCLES,
    Shard,
    package_num_classes,
)


def event(desc, cost=100):
    return cost << 40 | desc


def fresh():
    shard = Shard()
    shard.sweep_left = 0
    return shard


def request(shard, core, class_set):
    shard.queues["req"].append((shard.cycle, (core, class_set)))


def test_reset_and_sweep():
    shard = Shard()
    assert all(flow.state == IDLE and flow.cls == 0 and flow.cfg_class == 0 for flow in shard.flows)
    assert shard.drr.quantum == [16384] * 8 and shard.drr.deficit == [0] * 8
    for _ in range(SWEEP_CYCLES):
        assert not any(shard.ready(port) for port in ("rel", "add", "req"))
        shard.step()
    assert all(shard.ready(port) for port in ("rel", "add", "req"))
    assert shard.cycle == 0


def test_add_to_idle_flow_enters_configured_class():
    shard = fresh()
    shard.add(ADD_FLOW_CLASS, 9, 3)
    assert shard.flows[9].state == IDLE and shard.cls_ready == 0
    shard.add(ADD_EVENT, 9, event(0xA1))
    assert shard.flows[9].state == READY and shard.flows[9].cls == 3
    assert shard.cls_ready == 1 << 3
    shard.add(ADD_EVENT, 9, event(0xA2))
    assert list(shard.lists[3]) == [9] and shard.flows[9].count == 2


def test_dequeue_grants_oldest_event_and_parks():
    shard = fresh()
    shard.add(ADD_EVENT, 5, event(0x11))
    shard.add(ADD_EVENT, 5, event(0x22))
    request(shard, 7, 0xFF)
    assert shard.dequeue() == ("gnt", 7, 5, 0x11)
    assert shard.flows[5].state == BOUND and shard.flows[5].owner == 7
    assert shard.cls_ready == 0 and shard.cls_parked == 1
    assert shard.free_count == LINK_ENTRIES - 1


def test_release_by_owner():
    shard = fresh()
    shard.add(ADD_EVENT, 5, event(0x11))
    shard.add(ADD_EVENT, 5, event(0x22))
    request(shard, 7, 0xFF)
    shard.dequeue()

    # Re-enter in the configured class, which changed while bound
    shard.add(ADD_FLOW_CLASS, 5, 2)
    assert shard.flows[5].cls == 0
    assert shard.release(7, 5)
    assert shard.flows[5].state == READY and shard.flows[5].cls == 2
    request(shard, 3, 0xFF)
    assert shard.dequeue() == ("gnt", 3, 5, 0x22)
    assert shard.release(3, 5)
    assert shard.flows[5].state == IDLE


def test_release_by_non_owner_is_dropped():
    shard = fresh()
    shard.add(ADD_EVENT, 5, event(0x11))
    shard.add(ADD_EVENT, 5, event(0x22))
    assert not shard.release(7, 5)
    request(shard, 7, 0xFF)
    shard.dequeue()
    assert not shard.release(6, 5)
    assert not shard.release(7, 6)
    assert shard.flows[5].state == BOUND and shard.flows[5].owner == 7
    assert shard.cls_ready == 0


def test_class_write_out_of_range_and_quantum_write():
    shard = fresh()
    shard.add(ADD_FLOW_CLASS, 4, 8)
    assert shard.flows[4].cfg_class == 0
    shard.add(ADD_QUANTUM, 0, 20000 << 4 | 1)
    shard.add(ADD_QUANTUM, 0, 1000 << 4 | 2)
    assert shard.drr.quantum[1] == 20000 and shard.drr.quantum[2] == 16383
    shard.add(3, 4, 0)
    assert shard.flows[4].count == 0


def quantum_data(cls, quantum):
    return quantum << 4 | cls


@pytest.mark.parametrize("cls", [0, 11])
@pytest.mark.parametrize(
    "written, stored", [(0, 16383), (16382, 16383), (16383, 16383), (16384, 16384), (131071, 131071)]
)
def test_quantum_write_cases_through_add(cls, written, stored):
    shard = Shard(package_num_classes())
    shard.sweep_left = 0
    assert shard.add(ADD_QUANTUM, 0, quantum_data(cls, written))
    assert shard.drr.quantum[cls] == stored
    assert shard.drr.quantum[:cls] + shard.drr.quantum[cls + 1:] == [16384] * 11


@pytest.mark.parametrize("cls", [12, 15])
@pytest.mark.parametrize("written", [0, 16382, 20000, 131071])
def test_quantum_write_to_absent_class_through_add_is_ignored(cls, written):
    shard = Shard(package_num_classes())
    shard.sweep_left = 0
    assert shard.add(ADD_QUANTUM, 0, quantum_data(cls, written))
    assert shard.drr.quantum == [16384] * 12


def test_quantum_below_largest_cost_gives_no_4_to_1_share():
    shard = fresh()
    shard.add(ADD_FLOW_CLASS, 1, 1)
    shard.add(ADD_QUANTUM, 0, quantum_data(0, 2048))
    shard.add(ADD_QUANTUM, 0, quantum_data(1, 2048))
    assert shard.drr.quantum[:2] == [16383, 16383]

    # Keep flow 0 (class 0, cost 8,192) and flow 1 (class 1, cost 1,024) always ready
    served = [0, 0]
    costs = [8192, 1024]
    for slot in (0, 1):
        shard.add(ADD_EVENT, slot, event(slot, costs[slot]))
    for core in range(20000):
        request(shard, core % 64, 0b11)
        kind, core_granted, slot, _ = shard.dequeue()
        assert kind == "gnt"
        served[slot] += costs[slot]
        shard.add(ADD_EVENT, slot, event(slot, costs[slot]))
        assert shard.release(core_granted, slot)
    print(f"service 8192-cost class {served[0]}, 1024-cost class {served[1]}")
    assert 0.99 < served[0] / served[1] < 1.01


def test_raised_quantum_is_used_by_the_refill_of_its_frame():
    shard = fresh()
    shard.add(ADD_EVENT, 6, event(0x61, 100))
    assert shard.phase() == 0 and shard.drr.deficit[0] == 0

    # Quantum 0 to class 0 issues in the A slot, the request in the D slot of the same frame
    assert shard.present("add", (ADD_QUANTUM, 0, quantum_data(0, 0)))
    shard.step()
    assert shard.present("req", (1, 0xFF))
    shard.step()
    assert shard.drr.quantum[0] == 16383 and shard.drr.deficit[0] == 0
    shard.step()
    assert shard.results[-1] == (2, ("gnt", 1, 6, 0x61))
    assert shard.drr.deficit[0] == 16383 - 100


def test_fifo_order_across_flows_in_one_class():
    shard = fresh()
    for slot in (3, 1, 2):
        shard.add(ADD_EVENT, slot, event(slot))
    grants = []
    for core in range(3):
        request(shard, core, 1)
        grants.append(shard.dequeue()[2])
    assert grants == [3, 1, 2]


def test_no_miss_while_eligible_class_ready():
    rng = random.Random(3)
    shard = fresh()
    for cls in range(8):
        shard.add(ADD_QUANTUM, 0, rng.choice([16383, 16384, 40000]) << 4 | cls)
    misses = 0
    for _ in range(4000):
        slot = rng.randrange(16)
        shard.add(ADD_FLOW_CLASS, slot, rng.randrange(8))
        shard.add(ADD_EVENT, slot, event(rng.randrange(1 << 40), rng.randrange(1 << 14)))
        class_set = rng.randrange(1, 256)
        ready = shard.cls_ready
        shard.queues["req"].clear()
        shard.hold = None
        request(shard, rng.randrange(64), class_set)
        result = shard.dequeue()
        if class_set & ready:
            assert result is not None and result[0] == "gnt"
        elif result is not None:
            misses += 1
        if result is not None and result[0] == "gnt":
            if rng.random() < 0.8:
                shard.release(result[1], result[2])
    assert misses > 0


def test_parked_counters_follow_their_definition():
    rng = random.Random(9)
    shard = fresh()
    bound = {}
    for _ in range(3000):
        slot = rng.randrange(12)
        choice = rng.random()
        if choice < 0.4:
            shard.add(ADD_EVENT, slot, event(rng.randrange(1000)))
        elif choice < 0.5:
            shard.add(ADD_FLOW_CLASS, slot, rng.randrange(8))
        elif choice < 0.8:
            shard.queues["req"].clear()
            shard.hold = None
            request(shard, rng.randrange(64), rng.randrange(1, 256))
            result = shard.dequeue()
            if result is not None and result[0] == "gnt":
                bound[result[2]] = result[1]
        elif bound:
            slot = rng.choice(list(bound))
            shard.release(bound.pop(slot), slot)
        assert shard.cls_parked == shard.parked_by_definition()
        assert all(count >= 0 for count in shard.parked_count)


def test_queue_serves_second_request_when_head_cannot_be_served():
    shard = fresh()
    shard.add(ADD_EVENT, 1, event(0x1))
    request(shard, 10, 0b10)
    request(shard, 11, 0b01)
    assert shard.dequeue() == ("gnt", 11, 1, 0x1)
    assert shard.dequeue() == ("miss", 10)


def parked_shard():
    """Flow 2 in class 1, bound to core 4 with one event left."""
    shard = fresh()
    shard.add(ADD_FLOW_CLASS, 2, 1)
    shard.add(ADD_EVENT, 2, event(0x21))
    shard.add(ADD_EVENT, 2, event(0x22))
    request(shard, 4, 0b10)
    assert shard.dequeue() == ("gnt", 4, 2, 0x21)
    assert shard.cls_parked == 0b10
    return shard


def test_parked_request_waits_in_hold_and_is_served_after_release():
    shard = parked_shard()
    request(shard, 9, 0b10)
    assert shard.dequeue() is None
    assert shard.hold[0] == 9
    assert shard.dequeue() is None
    shard.release(4, 2)
    assert shard.dequeue() == ("gnt", 9, 2, 0x22)
    assert shard.hold is None


def test_one_hold_at_a_time():
    shard = parked_shard()
    request(shard, 9, 0b10)
    assert shard.dequeue() is None
    request(shard, 10, 0b10)
    assert shard.dequeue() == ("miss", 10)
    assert shard.hold[0] == 9


def test_hold_times_out_after_64_cycles():
    shard = parked_shard()
    request(shard, 9, 0b10)
    assert shard.dequeue() is None
    shard.cycle += HOLD_TIMEOUT - 1
    assert shard.dequeue() is None
    shard.cycle += 1
    assert shard.dequeue() == ("miss", 9)


def test_hold_misses_when_class_leaves_parked():
    shard = parked_shard()
    request(shard, 9, 0b10)
    shard.dequeue()

    # Move the flow to class 0 so that its release leaves class 1 neither ready nor parked
    shard.add(ADD_FLOW_CLASS, 2, 0)
    shard.release(4, 2)
    assert shard.cls_ready == 0b01 and shard.cls_parked == 0
    assert shard.dequeue() == ("miss", 9)


def test_request_meeting_neither_vector_misses_at_once():
    shard = fresh()
    request(shard, 1, 0xFF)
    assert shard.dequeue() == ("miss", 1)


def test_frame_runs_release_add_dequeue_in_order():
    shard = fresh()
    shard.add(ADD_EVENT, 6, event(0x61))
    request(shard, 1, 0xFF)
    assert shard.dequeue()[0] == "gnt"
    shard.run(3 - shard.cycle % 3)
    assert shard.phase() == 0

    # Present one frame's ops on consecutive cycles: release, add, dequeue
    assert shard.present("rel", (1, 6))
    shard.run(1)
    assert shard.present("add", (ADD_EVENT, 6, event(0x62)))
    shard.run(1)
    assert shard.present("req", (2, 0xFF))
    shard.run(6)
    assert shard.results[-1][1] == ("gnt", 2, 6, 0x62)


def test_full_link_store_holds_adds_only():
    shard = fresh()
    for entry in range(LINK_ENTRIES):
        assert shard.add(ADD_EVENT, entry % 512, event(entry))
    assert not shard.add(ADD_EVENT, 0, event(0))
    shard.queues["add"].append((0, (ADD_EVENT, 0, event(0xFFF))))
    shard.queues["req"].append((0, (1, 0xFF)))
    shard.run(6, gnt_ready=True)
    assert shard.results[0][1] == ("gnt", 1, 0, 0)
    assert not shard.queues["add"]
    assert shard.flows[0].state == BOUND and shard.flows[0].count == 1


def test_grant_back_pressure_stops_d():
    shard = fresh()
    for slot in range(4):
        shard.add(ADD_EVENT, slot, event(slot))
    shard.queues["req"].extend([(0, (1, 0xFF)), (0, (2, 0xFF))])
    shard.run(12, gnt_ready=False)
    assert len(shard.results) == 1
    shard.take_output()
    shard.run(3)
    assert len(shard.results) == 2


def test_throughput_one_grant_every_three_cycles():
    shard = fresh()
    for slot in range(64):
        shard.add(ADD_EVENT, slot, event(slot))
    grants = 0
    core = 0
    for _ in range(300):
        if shard.ready("req"):
            shard.present("req", (core % 64, 0xFF))
            core += 1
        shard.step()
        result = shard.take_output()
        if result is not None:
            assert result[0] == "gnt"
            grants += 1
            shard.present("rel", (result[1], result[2]))
            shard.present("add", (ADD_EVENT, result[2], event(0)))
    assert grants >= 300 // 3 - 2


def test_package_class_count_in_range():
    assert 6 <= package_num_classes() <= 12


@pytest.mark.parametrize("num_classes", [6, 12])
def test_class_count_range(num_classes):
    shard = Shard(num_classes)
    shard.sweep_left = 0
    shard.add(ADD_FLOW_CLASS, 1, num_classes - 1)
    shard.add(ADD_EVENT, 1, event(1))
    assert shard.cls_ready == 1 << (num_classes - 1)
    request(shard, 0, (1 << num_classes) - 1)
    assert shard.dequeue() == ("gnt", 0, 1, 1)
