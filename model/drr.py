# Deficit round robin

QUANTUM_RESET = 16384
QUANTUM_MIN = 16383
QUANTUM_MAX = (1 << 17) - 1
COST_MAX = (1 << 14) - 1
DEFICIT_MIN = -(1 << 18)
DEFICIT_MAX = (1 << 18) - 1


class DeficitRoundRobin:
    def __init__(self, num_classes):
        self.num_classes = num_classes
        self.reset()

    def reset(self):
        self.quantum = [QUANTUM_RESET] * self.num_classes
        self.deficit = [0] * self.num_classes
        self.pointer = 0

    def write_quantum(self, cls, quantum):
        """Set a class's quantum; return False when the write is ignored."""
        if cls >= self.num_classes or quantum > QUANTUM_MAX:
            return False

        # Raise a quantum below the largest cost to it, so that one refill still makes every
        # eligible deficit positive (release 1.2 ignored such a write)
        self.quantum[cls] = max(quantum, QUANTUM_MIN)
        return True

    def search(self, mask, start):
        for step in range(self.num_classes):
            cls = (start + step) % self.num_classes
            if mask >> cls & 1:
                return cls
        return None

    def pick(self, eligible):
        """Pick a class from the eligible mask, refilling in the same step when needed."""
        if eligible == 0:
            return None
        positive = 0
        for cls in range(self.num_classes):
            if eligible >> cls & 1 and self.deficit[cls] > 0:
                positive |= 1 << cls
        if positive:
            cls = self.search(positive, self.pointer)
        else:
            for index in range(self.num_classes):
                if eligible >> index & 1:
                    self.deficit[index] += self.quantum[index]
            cls = self.search(eligible, self.pointer + 1)
        self.pointer = cls
        return cls

    def charge(self, cls, cost):
        self.deficit[cls] -= cost
        assert DEFICIT_MIN <= self.deficit[cls] <= DEFICIT_MAX, "deficit out of its 19-bit range"
