# Deficit round robin tests

import random

import pytest

from model.drr import QUANTUM_MIN, QUANTUM_RESET, DeficitRoundRobin


def service(drr, costs, grants):
    served = [0] * len(costs)
    eligible = (1 << len(costs)) - 1
    for _ in range(grants):
        cls = drr.pick(eligible)
        drr.charge(cls, costs[cls])
        served[cls] += costs[cls]
    return served


def test_reset_values():
    drr = DeficitRoundRobin(8)
    assert drr.quantum == [QUANTUM_RESET] * 8
    assert drr.deficit == [0] * 8
    assert drr.pointer == 0


def test_equal_quanta_give_equal_service_with_unequal_costs():
    drr = DeficitRoundRobin(8)
    served = service(drr, [16383, 1024], 20000)
    ratio = served[0] / served[1]
    print(f"service 16383-cost class {served[0]}, 1024-cost class {served[1]}, ratio {ratio:.4f}")
    assert abs(served[0] - served[1]) <= QUANTUM_RESET + 16383
    assert 0.99 < ratio < 1.01


# Quantum written and the class's quantum after the write, for a class below NUM_CLASSES
QUANTUM_CASES = [(0, 16383), (16382, 16383), (16383, 16383), (16384, 16384), (131071, 131071)]


@pytest.mark.parametrize("cls", [0, 11])
@pytest.mark.parametrize("written, stored", QUANTUM_CASES)
def test_quantum_write_cases(cls, written, stored):
    drr = DeficitRoundRobin(12)
    assert drr.write_quantum(cls, written)
    assert drr.quantum[cls] == stored
    assert drr.quantum[:cls] + drr.quantum[cls + 1:] == [QUANTUM_RESET] * 11


@pytest.mark.parametrize("cls", [12, 15])
@pytest.mark.parametrize("written", [0, 16382, 16383, 20000, 131071])
def test_quantum_write_to_absent_class_is_ignored(cls, written):
    drr = DeficitRoundRobin(12)
    assert not drr.write_quantum(cls, written)
    assert drr.quantum == [QUANTUM_RESET] * 12
    assert DeficitRoundRobin(6).write_quantum(6, written) is False


def test_quantum_below_largest_cost_is_raised():
    drr = DeficitRoundRobin(8)
    assert drr.write_quantum(0, 2048)
    assert drr.write_quantum(1, 2048)
    assert drr.quantum[:2] == [QUANTUM_MIN, QUANTUM_MIN]

    # Check that the 4:1 share of a 2,048 quantum against an 8,192 cost cannot arise
    served = service(drr, [8192, 1024], 20000)
    print(f"service 8192-cost class {served[0]}, 1024-cost class {served[1]}")
    assert 0.99 < served[0] / served[1] < 1.01


def test_raised_quantum_is_used_by_the_next_refill():
    drr = DeficitRoundRobin(8)
    drr.deficit[0] = -100
    drr.pointer = 0

    # The write changes neither the deficit nor the pointer
    assert drr.write_quantum(0, 0)
    assert drr.deficit[0] == -100 and drr.pointer == 0
    assert drr.pick(0b1) == 0
    assert drr.deficit[0] == QUANTUM_MIN - 100


def test_service_follows_quantum_ratio():
    drr = DeficitRoundRobin(8)
    drr.write_quantum(0, 16384)
    drr.write_quantum(1, 49152)
    served = service(drr, [1000, 1000], 40000)
    assert 2.95 < served[1] / served[0] < 3.05


def test_refill_and_pick_in_one_step():
    drr = DeficitRoundRobin(8)
    cls = drr.pick(0b100)
    assert cls == 2
    drr.charge(cls, 16383)
    assert drr.deficit[2] == QUANTUM_RESET - 16383
    assert drr.pick(0) is None


def test_search_order():
    drr = DeficitRoundRobin(8)

    # Refill searches from the pointer plus one, with the pointer last
    drr.pointer = 3
    assert drr.pick(0b1001000) == 6
    drr.pointer = 3
    drr.deficit = [0] * 8
    assert drr.pick(0b0001000) == 3

    # A positive deficit is searched from the pointer itself
    drr.deficit = [0] * 8
    drr.deficit[3] = 5
    drr.deficit[6] = 5
    drr.pointer = 3
    assert drr.pick(0b1001000) == 3
    drr.pointer = 4
    assert drr.pick(0b1001000) == 6
    assert drr.pointer == 6


def test_deficit_stays_in_range():
    rng = random.Random(7)
    drr = DeficitRoundRobin(12)
    for cls in range(12):
        drr.write_quantum(cls, rng.randint(16383, (1 << 17) - 1))
    for _ in range(20000):
        eligible = rng.randint(1, (1 << 12) - 1)
        cls = drr.pick(eligible)
        assert eligible >> cls & 1
        drr.charge(cls, rng.randint(0, 16383))
        assert all(-16382 <= value <= (1 << 17) - 1 for value in drr.deficit)


def shares(class_sets, quanta, grants=200000, seed=7, cost=None):
    rng = random.Random(seed)
    drr = DeficitRoundRobin(len(quanta))
    for cls, quantum in enumerate(quanta):
        drr.write_quantum(cls, quantum)
    service = [0] * len(quanta)
    for index in range(grants):
        cls = drr.pick(class_sets[index % len(class_sets)])
        spent = rng.randint(0, 16383) if cost is None else cost
        drr.charge(cls, spent)
        service[cls] += spent
    return [value / sum(service) for value in service]


def test_shares_follow_quanta_with_full_class_sets():
    measured = shares([0b1111], [131064, 65532, 32766, 16383])
    for share, expected in zip(measured, [8 / 15, 4 / 15, 2 / 15, 1 / 15]):
        assert abs(share - expected) < 0.01


def test_mixed_class_sets_shift_the_shares():
    # Check that a request for class 3 alone refills it and moves the pointer to it
    measured = shares([0b1111, 0b1111, 0b1111, 0b1000], [131064, 65532, 32766, 16383])
    assert measured[3] > 0.45
    two_classes = shares([0b11, 0b11, 0b11, 0b10], [16383, 16383], cost=1000)
    assert two_classes[0] < 0.10
