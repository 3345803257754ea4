"""Cycle-level model of ese_top at its pin ports.

It refines the functional slot model with the pin pipeline, the marker and
compare alignment, the skip rule, swaps and batches. Counts are kept per
cycle with their own saturation, while the decision itself is the
functional model's. The swap and sequencer latencies are parameters, and
their defaults are those of the RTL at its own SLOTS.
"""

from dataclasses import dataclass

from ese_slot import COUNT_MAX, EDGES, MODE_OFF, PINS, SLOTS, Slot, entry_edge

TAG_TO_STROBE = 3
MARKER_TO_TAG = 4

# A swap walks 16 table rows a slot, one row a cycle
SWAP_ROWS = 16 * SLOTS


@dataclass(frozen=True)
class Timing:
    """Swap events are counted from the swap's first table access.

    The defaults give the built swap: first access 3 cycles after
    pat_batch_valid falls, LAST_SWAP of SWAP_ROWS for a swap that only loads
    or only unloads and SWAP_ROWS + 3 for one that does both, and
    pat_batch_valid low for SWAP_ROWS + 6 cycles between two batches.
    """
    start_to_swap: int = 4
    end_to_fall: int = 3
    fall_to_swap: int = 3
    load_cycles: int = SWAP_ROWS
    load_to_rise: int = 4
    swap_cycles: int = SWAP_ROWS + 3

    def __post_init__(self):
        # The 40-cycle bound holds for one or two slots only
        assert self.swap_cycles <= 40 or SLOTS > 2
        assert self.end_to_fall < 16


class CycleSlot(Slot):
    def __init__(self, word, loaded_at):
        super().__init__(word)
        self.compares = 0
        self.passes = 0
        self.history = [(loaded_at, self.code)]

    def visible_code(self, cycle):
        code = self.history[0][1]
        for start, value in self.history:
            if start <= cycle:
                code = value
        return code

    def count(self, passed):
        if self.compares < COUNT_MAX:
            self.compares += 1
            self.passes += 1 if passed else 0

    def clear(self):
        self.compares = 0
        self.passes = 0

    def repeat_end(self, cycle):
        if self.active:
            self.decide(self.compares, self.passes)
            self.history.append((cycle + MARKER_TO_TAG, self.code))
        self.clear()


class CycleTop:
    def __init__(self, timing=Timing()):
        self.timing = timing
        self.table = [0] * (PINS * EDGES)
        self.results = {}
        self.entries = [0] * 16
        self.count = 1
        self.limit = 0
        self.cycle = 0
        self.last_swap = 0
        self.last_repeats = 0
        self.reset()

    def reset(self):
        self.slots = [[CycleSlot(0, 0) for _ in range(SLOTS)] for _ in range(PINS)]
        self.entries = [0] * 16
        self.count = 1
        self.limit = 0
        self.busy = False
        self.done = False
        self.valid = False
        self.batch = 0
        self.skip_pending = False
        self.measured = 0
        self.events = {}
        self.strobe_pipe = [[0] * PINS for _ in range(TAG_TO_STROBE)]
        self.frozen = None
        self.last_swap = 0
        self.last_repeats = 0

    # host side, at transaction level
    def start(self):
        assert not self.busy
        self.busy = True
        self._at(self.cycle + self.timing.start_to_swap, ("swap", None, 0))

    def _at(self, cycle, event):
        self.events.setdefault(cycle, []).append(event)

    # swap, batch and result events
    def _apply_events(self):
        while self.cycle in self.events:
            for event in self.events.pop(self.cycle):
                self._event(*event)

    def _event(self, kind, outgoing, incoming):
        if kind == "swap":
            self._swap(outgoing, incoming)
        elif kind == "load":
            self._load(incoming)
        elif kind == "rise":
            self.valid = True
            self.batch = incoming
            self.skip_pending = True
            self.measured = 0
        elif kind == "fall":
            self.valid = False
            self.last_repeats = self.measured
            self.frozen = [[slot.result() for slot in row] for row in self.slots]
            following = self.batch + 1
            self._at(self.cycle + self.timing.fall_to_swap, ("swap", self.batch, following if following < self.count else None))
        elif kind == "write":
            for pin in range(PINS):
                for slot in range(SLOTS):
                    self.results[pin * EDGES + entry_edge(self.entries[outgoing], slot)] = self.frozen[pin][slot]
        elif kind == "finish":
            self.last_swap = incoming
            if outgoing:
                self.busy = False
                self.done = True

    def _swap(self, outgoing, incoming):
        timing = self.timing
        last = self.cycle + timing.swap_cycles - 1
        if outgoing is not None:
            self._at(last, ("write", outgoing, None))
        if incoming is not None:
            self._at(self.cycle + timing.load_cycles - 1, ("load", None, incoming))
            self._at(self.cycle + timing.load_cycles - 1 + timing.load_to_rise, ("rise", None, incoming))
        # An unload alone ends with the last result write but spans only its own rows
        span = timing.swap_cycles if outgoing is not None else timing.load_cycles
        length = timing.load_cycles
        if outgoing is not None and incoming is not None:
            length = timing.swap_cycles
        self._at(self.cycle + span - 1, ("finish", incoming is None, length))

    def _load(self, index):
        entry = self.entries[index]
        self.slots = [[CycleSlot(self.table[pin * EDGES + entry_edge(entry, slot)], self.cycle) for slot in range(SLOTS)]
                      for pin in range(PINS)]

    def _repeat_end(self):
        if not self.valid:
            return
        if self.skip_pending:
            self.skip_pending = False
            for row in self.slots:
                for slot in row:
                    slot.clear()
            return
        for row in self.slots:
            for slot in row:
                slot.repeat_end(self.cycle)
        self.measured += 1
        finished = not any(slot.active for row in self.slots for slot in row)
        if finished or (self.limit and self.measured >= self.limit):
            self._at(self.cycle + self.timing.end_to_fall, ("fall", None, None))

    # ports
    def outputs(self):
        """Outputs in the current cycle: strobe codes, pat_batch, pat_batch_valid."""
        self._apply_events()
        return self.strobe_pipe[0], self.batch if self.valid else 0, self.valid

    def clock(self, tags, compares, marker):
        """Takes the inputs of the current cycle and moves to the next one.

        compares holds (slot tag, pass) per pin. A marker is taken before the
        compares of its own cycle, which therefore count in the next repeat.
        """
        strobe = []
        for pin in range(PINS):
            tag = tags[pin]
            code = 0
            if 1 <= tag <= SLOTS:
                slot = self.slots[pin][tag - 1]
                if slot.mode != MODE_OFF:
                    code = slot.visible_code(self.cycle)
            strobe.append(code)
        self.strobe_pipe = self.strobe_pipe[1:] + [strobe]

        if marker:
            self._repeat_end()

        for pin in range(PINS):
            tag, passed = compares[pin]
            if 1 <= tag <= SLOTS:
                self.slots[pin][tag - 1].count(passed)

        self.cycle += 1
