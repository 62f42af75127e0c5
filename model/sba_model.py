#!/usr/bin/env python3
"""Raintree-SBA reference model."""

import argparse
import collections
import enum
import random
import sys
from dataclasses import dataclass, field

TABLE_ENTRIES = 16
INFLIGHT_ENTRIES = 16
SEGMENT_SLOTS = 64
DATA_MEMBERS = 4
PARITY_MEMBER = 4
BEATS = 16
STRIPE_BEATS = (DATA_MEMBERS + 1) * BEATS
EGRESS_CYCLES_PER_STRIPE = STRIPE_BEATS
LANES = 4
LANE_BITS = 64
DATA_MASK = (1 << (LANES * LANE_BITS)) - 1
SRAMS_PER_SLICE = 4

ID_VALUE = 0x53424101

REG_ID = 0x000
REG_CTRL = 0x004
REG_CMD = 0x008
REG_STATUS = 0x00C
REG_ERR = 0x010
REG_ERR_INFO = 0x014
REG_IRQ_MASK = 0x018
REG_MBIST_RESULT = 0x01C

CTRL_MBIST_INJECT = 1 << 0

CMD_RESUME = 1 << 0
CMD_ABORT = 1 << 1
CMD_RELEASE = 1 << 2
CMD_MBIST_START = 1 << 3

STATUS_HALTED = 1 << 0
STATUS_CMD_BUSY = 1 << 1
STATUS_MBIST_BUSY = 1 << 2
STATUS_MBIST_DONE = 1 << 3
STATUS_MBIST_FAIL = 1 << 4

ERR_TAG_ERROR = 1 << 0
ERR_UNKNOWN_BEAT = 1 << 1
ERR_BAD_CPL = 1 << 2
ERR_STALE_CPL = 1 << 3
ERR_ABORT_REFUSED = 1 << 4
ERR_RELEASE_REFUSED = 1 << 5
ERR_MBIST_REFUSED = 1 << 6
ERR_LOCKSTEP = 1 << 7
ERR_SLICE_OVERFLOW = 1 << 8
ERR_BITS = 0x1FF

IRQ_MASK_MBIST_DONE = 1 << 16
IRQ_MASK_BITS = ERR_BITS | IRQ_MASK_MBIST_DONE

DEFECTS = ("parity", "order", "duplicate", "tag", "limit", "youngest", "late-miss")

# Slice command register stage, counted from the host beat in stage 0
COMMAND_STAGE = 3
FOLD_COMMIT_CYCLES = 8
DRAIN_LATENCY_CYCLES = 23


class State(enum.Enum):
    OPEN = "open"
    FULL = "full"
    READY = "ready"
    DRAINED = "drained"
    ABORTED = "aborted"


class Completion(enum.Enum):
    APPLIED = "applied"
    BAD = "bad"
    STALE = "stale"


@dataclass
class Stripe:
    tag: int
    state: State = State.OPEN
    slots: dict = field(default_factory=dict)
    received: list = field(default_factory=lambda: [0] * DATA_MEMBERS)
    data: dict = field(default_factory=dict)
    issued: int = 0
    committed: int = 0
    sent: set = field(default_factory=set)
    completed: set = field(default_factory=set)
    released: bool = False


@dataclass(frozen=True)
class DriveBeat:
    stripe: int
    member: int
    beat: int
    data: int


def parity_of(beats):
    value = 0
    for data in beats:
        value ^= data
    return value


def egress_bound_cycles(stripes):
    return stripes * EGRESS_CYCLES_PER_STRIPE


def drain_latency_bound(reads_ahead):
    return DRAIN_LATENCY_CYCLES + reads_ahead


# In-flight parity table, cycle by cycle

@dataclass
class TableEntry:
    address: int
    order: int
    waiting: bool
    writing: bool = False
    folds: int = 1


@dataclass
class TableCycle:
    hit: int = None
    opened: int = None
    overflow: bool = False
    read: int = None
    merged: int = None
    issued: int = None
    landed: tuple = None


class ParityTable:
    """Control of one slice's in-flight table, without lane data.

    One call of step() is one cycle of the slice command register (stage 3).
    The top's table model runs the same rules three cycles earlier.
    """

    def __init__(self, entries=INFLIGHT_ENTRIES, defect=None):
        self.size = entries
        self.defect = defect
        self.entries = [None] * entries
        self.requested = None
        self.due = None
        self.write = None
        self.opened = 0

    def live(self):
        return sum(1 for entry in self.entries if entry is not None)

    @property
    def reads_waiting(self):
        return sum(1 for entry in self.entries if entry is not None and entry.waiting)

    def full(self):
        return all(entry is not None for entry in self.entries)

    def match(self, address):
        for index, entry in enumerate(self.entries):
            if entry is not None and entry.address == address:
                return index
        return None

    def pending(self, index):
        return self.entries[index].waiting or index in (self.requested, self.due)

    def would_hold(self, address):
        return self.match(address) is None and self.full()

    def step(self, write=None, drain=None):
        """Run one cycle; write is (address, first) or None, drain an address or None."""
        result = TableCycle()
        before = [None if entry is None else TableEntry(**vars(entry)) for entry in self.entries]
        eligible = [entry is not None and entry.folds > 0 and not entry.writing and not self.pending(index)
                    for index, entry in enumerate(self.entries)]

        # Match the write command
        if write is not None:
            address, first = write
            result.hit = self.match(address)
            if result.hit is not None:
                self.entries[result.hit].folds += 1

        # Land the port B write and retire its entry
        if self.write is not None:
            landing, landing_address, folds = self.write
            result.landed = (landing_address, folds)
            self.entries[landing].writing = False
            if before[landing].folds == 0 and result.hit != landing:
                self.entries[landing] = None
            self.write = None

        # Advance the bank word
        result.merged = self.due
        self.due = self.requested
        self.requested = None

        # Open the lowest free entry on a miss
        if write is not None and result.hit is None:
            free = [index for index, entry in enumerate(before) if entry is None]
            if not free:
                result.overflow = True
            else:
                result.opened = free[0]
                self.entries[free[0]] = TableEntry(address, self.opened, waiting=not first)
                self.opened += 1

        # Give port A to the drain read, else to the oldest waiting fold read
        if drain is None:
            waiting = [index for index, entry in enumerate(self.entries)
                       if entry is not None and entry.waiting
                       and not (self.defect == "late-miss" and index == result.opened)]
            if waiting:
                pick = max if self.defect == "youngest" else min
                result.read = pick(waiting, key=lambda index: self.entries[index].order)
                self.entries[result.read].waiting = False
                self.requested = result.read

        # Issue one port B write, oldest eligible entry first
        ready = [index for index in range(self.size) if eligible[index]]
        if ready:
            index = min(ready, key=lambda index: before[index].order)
            result.issued = index
            self.write = (index, before[index].address, before[index].folds)
            self.entries[index].writing = True
            self.entries[index].folds = 1 if result.hit == index else 0
        return result


def parity_burst(entries, start=0, members=DATA_MEMBERS - 1, defect=None):
    """Members after the first, sent one after another at one beat a cycle,
    with a stripe's 16 parity drain reads starting at cycle start. Gives the
    peak live entries, the peak reads waiting, the cycles the top holds a
    beat, and the fold reads in the order they issued (by order of opening)."""
    table = ParityTable(entries, defect)
    beats = collections.deque(range(members * BEATS))
    cycle = peak_live = peak_waiting = held = 0
    reads = []
    while beats or table.live():
        write = None
        if beats:
            address = beats[0] % BEATS
            if table.would_hold(address):
                held += 1
            else:
                write = (address, False)
                beats.popleft()
        drain = 0x100 + cycle if start <= cycle < start + BEATS else None
        result = table.step(write, drain)
        if result.overflow:
            raise AssertionError("in-flight table overflow")
        if result.read is not None:
            reads.append(table.entries[result.read].order)
        peak_live = max(peak_live, table.live())
        peak_waiting = max(peak_waiting, table.reads_waiting)
        cycle += 1
        if cycle > 1000:
            raise AssertionError("the table does not empty")
    return peak_live, peak_waiting, held, reads


class Block:
    def __init__(self, defect=None, faulty_srams=(), hold_folds=False):
        if defect is not None and defect not in DEFECTS:
            raise ValueError(f"unknown defect {defect}")
        self.defect = defect
        self.faulty_srams = set(faulty_srams)
        self.hold_folds = hold_folds
        self.ctrl = 0
        self.irq_mask = 0
        self.core_reset()

    # Resets

    def core_reset(self):
        self.stripes = {}
        self.free_slots = list(range(SEGMENT_SLOTS))
        self.slot_release = {}
        self.drain_queue = collections.deque()
        self.drain_member = 0
        self.drain_beat = 0
        self.err = 0
        self.err_info = 0
        self.halted = True
        self.mbist_done = False
        self.mbist_result = 0
        self.port_closed = False

    def apb_reset(self):
        self.ctrl = 0
        self.irq_mask = 0

    # Host port

    def host_ready(self, stripe, member, beat):
        if self.halted or self.port_closed:
            return False
        entry = self.stripes.get(stripe)
        if entry is None:
            if beat != 0:
                return True
            limit = TABLE_ENTRIES + 1 if self.defect == "limit" else TABLE_ENTRIES
            return len(self.stripes) < limit
        if entry.state in (State.FULL, State.READY, State.DRAINED):
            return False
        if entry.state is State.ABORTED:
            return not entry.released
        return True

    def host_beat(self, stripe, member, beat, data):
        check_range("stripe", stripe, 1 << 16)
        check_range("member", member, DATA_MEMBERS)
        check_range("beat", beat, BEATS)
        check_range("data", data, DATA_MASK + 1)
        if not self.host_ready(stripe, member, beat):
            return False

        # Look up or open the stripe
        entry = self.stripes.get(stripe)
        if entry is None:
            if beat != 0:
                self.err |= ERR_UNKNOWN_BEAT
                return True
            entry = Stripe(stripe)
            self.stripes[stripe] = entry
        if entry.state is State.ABORTED:
            return True

        # Check the beat order
        expected = entry.received[member]
        if beat != expected and self.defect != "tag":
            self.err |= ERR_TAG_ERROR
            self.err_info = stripe | (member << 16) | (beat << 20)
            self._abort(entry)
            return True

        # Store the lane data and fold it
        if member not in entry.slots:
            entry.slots[member] = self._allocate_slot()
        entry.data[(member, beat)] = data
        entry.received[member] = beat + 1
        entry.issued += 1
        if not self.hold_folds:
            entry.committed += 1
        if all(count == BEATS for count in entry.received):
            entry.state = State.FULL
        self._settle(entry)
        return True

    # Parity folds

    def commit_folds(self, stripe=None):
        tags = [stripe] if stripe is not None else list(self.stripes)
        for tag in tags:
            entry = self.stripes.get(tag)
            if entry is not None:
                entry.committed = entry.issued
                self._settle(entry)

    # Drive port

    def drive_valid(self):
        return bool(self.drain_queue)

    def drive_beat(self):
        if not self.drain_queue:
            return None
        entry = self.stripes[self.drain_queue[0]]
        member = self.drain_member
        beat = self.drain_beat
        if self.defect == "order":
            member = (member + PARITY_MEMBER) % (DATA_MEMBERS + 1)
        if member == PARITY_MEMBER:
            members = range(DATA_MEMBERS - 1) if self.defect == "parity" else range(DATA_MEMBERS)
            data = parity_of(entry.data[(m, beat)] for m in members)
        else:
            data = entry.data[(member, beat)]
        result = DriveBeat(entry.tag, member, beat, data)

        # Advance the drain
        self.drain_beat += 1
        if self.drain_beat == BEATS:
            entry.sent.add(member)
            self.drain_beat = 0
            self.drain_member += 1
        if self.drain_member > PARITY_MEMBER:
            entry.state = State.DRAINED
            self.drain_member = 0
            self.drain_queue.popleft()
        return result

    def completion(self, stripe, member):
        check_range("stripe", stripe, 1 << 16)
        check_range("member", member, DATA_MEMBERS + 1)
        if self.halted:
            self.err |= ERR_STALE_CPL
            return Completion.STALE
        entry = self.stripes.get(stripe)
        repeat = entry is not None and member in entry.completed and self.defect != "duplicate"
        if entry is None or entry.state is State.ABORTED or member not in entry.sent or repeat:
            self.err |= ERR_BAD_CPL
            return Completion.BAD
        entry.completed.add(member)
        if member != PARITY_MEMBER:
            self._release_slot(entry.slots[member], "drive")
        if len(entry.completed) == DATA_MEMBERS + 1:
            self._free_stripe(entry)
        return Completion.APPLIED

    # APB port

    def apb_write(self, address, value):
        address &= 0xFFC
        value &= 0xFFFFFFFF
        if address == REG_CTRL:
            self.ctrl = value & CTRL_MBIST_INJECT
        elif address == REG_CMD:
            self._command(value)
        elif address == REG_ERR:
            self.err &= ~value
        elif address == REG_IRQ_MASK:
            self.irq_mask = value & IRQ_MASK_BITS
        elif address not in (REG_ID, REG_STATUS, REG_ERR_INFO, REG_MBIST_RESULT):
            return True
        return False

    def apb_read(self, address):
        address &= 0xFFC
        values = {
            REG_ID: ID_VALUE,
            REG_CTRL: self.ctrl,
            REG_CMD: 0,
            REG_STATUS: self.status(),
            REG_ERR: self.err,
            REG_ERR_INFO: self.err_info,
            REG_IRQ_MASK: self.irq_mask,
            REG_MBIST_RESULT: self.mbist_result,
        }
        if address not in values:
            return 0, True
        return values[address], False

    def status(self):
        value = 0
        if self.halted:
            value |= STATUS_HALTED
        if self.mbist_done:
            value |= STATUS_MBIST_DONE
            if self.mbist_result:
                value |= STATUS_MBIST_FAIL
        value |= len(self.stripes) << 8
        value |= len(self.free_slots) << 16
        return value

    @property
    def irq(self):
        if self.err & self.irq_mask & ERR_BITS:
            return True
        return self.mbist_done and bool(self.irq_mask & IRQ_MASK_MBIST_DONE)

    # Memory test

    def mbist_start(self):
        if self.stripes:
            self.err |= ERR_MBIST_REFUSED
            return
        failing = set(self.faulty_srams)
        if self.ctrl & CTRL_MBIST_INJECT:
            failing |= {(slice_index, 0) for slice_index in range(LANES)}
        self.mbist_result = 0
        for slice_index, sram in failing:
            self.mbist_result |= 1 << (SRAMS_PER_SLICE * slice_index + sram)
        self.mbist_done = True
        self.port_closed = True

    @property
    def mbist_fail(self):
        return self.mbist_done and self.mbist_result != 0

    # Internals

    def _command(self, value):
        tag = (value >> 16) & 0xFFFF
        if value & CMD_RESUME:
            self.halted = False
        if value & CMD_ABORT:
            entry = self.stripes.get(tag)
            if entry is None or entry.state in (State.FULL, State.READY, State.DRAINED):
                self.err |= ERR_ABORT_REFUSED
            elif entry.state is State.OPEN:
                self._abort(entry)
        if value & CMD_RELEASE:
            entry = self.stripes.get(tag)
            if entry is None or entry.state is not State.ABORTED:
                self.err |= ERR_RELEASE_REFUSED
            else:
                entry.released = True
                self._settle(entry)
        if value & CMD_MBIST_START:
            self.mbist_start()

    def _allocate_slot(self):
        if not self.free_slots:
            raise AssertionError("no free segment slot for a new member")
        slot = self.free_slots.pop(0)
        self.slot_release[slot] = set()
        return slot

    def _release_slot(self, slot, reason):
        self.slot_release[slot].add(reason)
        if self.slot_release[slot] == {"drive", "fold"}:
            del self.slot_release[slot]
            self.free_slots.append(slot)
            self.free_slots.sort()

    def _abort(self, entry):
        entry.state = State.ABORTED
        for slot in entry.slots.values():
            self.slot_release[slot].add("drive")
        self._settle(entry)

    def _settle(self, entry):
        if entry.committed != entry.issued:
            return
        if entry.state is State.FULL:
            entry.state = State.READY
            self.drain_queue.append(entry.tag)
            for slot in entry.slots.values():
                self._release_slot(slot, "fold")
        elif entry.state is State.ABORTED:
            for slot in entry.slots.values():
                if slot in self.slot_release and "fold" not in self.slot_release[slot]:
                    self._release_slot(slot, "fold")
            if entry.released:
                self._free_stripe(entry)

    def _free_stripe(self, entry):
        del self.stripes[entry.tag]


def check_range(name, value, limit):
    if not 0 <= value < limit:
        raise ValueError(f"{name} {value} out of range")


# Self-test

class Scoreboard:
    def __init__(self, block):
        self.block = block
        self.sent = {}
        self.expected = collections.deque()
        self.errors = []

    def send(self, stripe, member, beat, data):
        if not self.block.host_beat(stripe, member, beat, data):
            return False
        self.sent.setdefault(stripe, {})[(member, beat)] = data
        if len(self.sent[stripe]) == DATA_MEMBERS * BEATS:
            self.expected.append([stripe, self.sent.pop(stripe), 0])
        return True

    def drain(self, beats=None):
        count = 0
        while self.block.drive_valid() and (beats is None or count < beats):
            self.check(self.block.drive_beat())
            count += 1
        return count

    def check(self, got):
        if not self.expected:
            self.errors.append(f"unexpected drive beat {got}")
            return
        stripe, data, position = self.expected[0]
        member, beat = divmod(position, BEATS)
        if member == PARITY_MEMBER:
            want = parity_of(data[(m, beat)] for m in range(DATA_MEMBERS))
        else:
            want = data[(member, beat)]
        if (got.stripe, got.member, got.beat, got.data) != (stripe, member, beat, want):
            self.errors.append(
                f"drive beat {got.stripe:#x}/{got.member}/{got.beat}, "
                f"expected {stripe:#x}/{member}/{beat}"
                + ("" if got.data == want else " with other data"))
        self.expected[0][2] = position + 1
        if position + 1 == STRIPE_BEATS:
            self.expected.popleft()


def random_beat(generator):
    return generator.getrandbits(LANES * LANE_BITS)


def send_stripe(board, generator, stripe):
    for member in range(DATA_MEMBERS):
        for beat in range(BEATS):
            if not board.send(stripe, member, beat, random_beat(generator)):
                return False
    return True


def expect(errors, condition, message):
    if not condition:
        errors.append(message)


def scenario_interleaved(defect):
    block = Block(defect)
    board = Scoreboard(block)
    generator = random.Random(1)
    errors = board.errors
    expect(errors, not block.host_ready(0xA, 0, 0), "host port open before RESUME")
    block.apb_write(REG_CMD, CMD_RESUME)

    # Interleave two stripes beat by beat
    for beat in range(BEATS):
        for member in range(DATA_MEMBERS):
            for stripe in (0xA, 0xB):
                expect(errors, board.send(stripe, member, beat, random_beat(generator)),
                       f"beat {stripe:#x}/{member}/{beat} refused")
    expect(errors, board.drain() == 2 * STRIPE_BEATS, "drain did not give 160 beats")

    # Complete every segment
    for stripe in (0xA, 0xB):
        for member in range(DATA_MEMBERS + 1):
            expect(errors, block.completion(stripe, member) is Completion.APPLIED,
                   f"completion {stripe:#x}/{member} not applied")
    status = block.status()
    expect(errors, (status >> 8) & 0x1F == 0, "stripes left open")
    expect(errors, (status >> 16) & 0x7F == SEGMENT_SLOTS, "segment slots not freed")
    expect(errors, block.err == 0, f"error flags {block.err:#x}")
    return errors


def scenario_tag_error(defect):
    block = Block(defect)
    board = Scoreboard(block)
    generator = random.Random(2)
    errors = board.errors
    block.apb_write(REG_CMD, CMD_RESUME)

    # Skip from beat 2 to beat 5
    for beat in range(3):
        board.send(0xC, 1, beat, random_beat(generator))
    board.send(0xC, 1, 5, random_beat(generator))
    expect(errors, block.err & ERR_TAG_ERROR, "TAG_ERROR not set")
    expect(errors, block.apb_read(REG_ERR_INFO)[0] == 0xC | (1 << 16) | (5 << 20),
           "ERR_INFO does not hold the failing beat")

    # Drop later beats until the release
    board.send(0xC, 0, 0, random_beat(generator))
    expect(errors, not block.drive_valid(), "aborted stripe drained")
    expect(errors, (block.status() >> 8) & 0x1F == 1, "aborted stripe lost its entry")
    block.apb_write(REG_CMD, CMD_RELEASE | (0xC << 16))
    expect(errors, (block.status() >> 8) & 0x1F == 0, "release did not free the entry")
    expect(errors, (block.status() >> 16) & 0x7F == SEGMENT_SLOTS, "slots not freed")

    # Send the stripe again
    board.sent.clear()
    expect(errors, send_stripe(board, generator, 0xC), "resent stripe refused")
    expect(errors, board.drain() == STRIPE_BEATS, "resent stripe not drained")
    return errors


def scenario_completions(defect):
    block = Block(defect)
    board = Scoreboard(block)
    generator = random.Random(3)
    errors = board.errors
    block.apb_write(REG_CMD, CMD_RESUME)
    block.apb_write(REG_IRQ_MASK, ERR_BAD_CPL)
    send_stripe(board, generator, 0xD)

    # Drop a completion that comes before its segment has left
    board.drain(BEATS // 2)
    expect(errors, block.completion(0xD, 0) is Completion.BAD, "early completion applied")
    expect(errors, block.irq, "irq not raised for BAD_CPL")
    block.apb_write(REG_ERR, ERR_BAD_CPL)
    expect(errors, not block.irq, "irq still high after clearing BAD_CPL")

    # Drop a duplicate
    board.drain()
    expect(errors, block.completion(0xD, 0) is Completion.APPLIED, "completion not applied")
    expect(errors, block.completion(0xD, 0) is Completion.BAD, "duplicate completion applied")
    expect(errors, block.completion(0x77, 2) is Completion.BAD, "unknown completion applied")
    for member in range(1, DATA_MEMBERS + 1):
        block.completion(0xD, member)
    expect(errors, (block.status() >> 16) & 0x7F == SEGMENT_SLOTS, "slots not freed")
    return errors


def scenario_table_limit(defect):
    block = Block(defect)
    board = Scoreboard(block)
    generator = random.Random(4)
    errors = board.errors
    block.apb_write(REG_CMD, CMD_RESUME)

    # Fill the table with sent stripes
    for stripe in range(TABLE_ENTRIES):
        send_stripe(board, generator, stripe)
    expect(errors, not block.host_ready(0x100, 0, 0), "seventeenth stripe opened")

    # Drain and complete the first stripe
    board.drain(STRIPE_BEATS)
    for member in range(DATA_MEMBERS + 1):
        block.completion(0, member)
    expect(errors, block.host_ready(0x100, 0, 0), "seventeenth stripe still waits")

    # Reuse a tag only after its stripe has completed
    expect(errors, not block.host_ready(1, 0, 0), "tag of a sent stripe reopened")
    return errors


def scenario_reset(defect):
    block = Block(defect)
    board = Scoreboard(block)
    generator = random.Random(5)
    errors = board.errors
    block.apb_write(REG_CMD, CMD_RESUME)
    send_stripe(board, generator, 0xE)
    board.drain()

    # Drop completions that cross a core reset
    block.core_reset()
    board.expected.clear()
    expect(errors, block.status() & STATUS_HALTED, "core not halted after reset")
    expect(errors, block.completion(0xE, 0) is Completion.STALE, "stale completion taken")
    expect(errors, block.err & ERR_STALE_CPL, "STALE_CPL not set")

    # Reuse the tag after RESUME
    block.apb_write(REG_CMD, CMD_RESUME)
    send_stripe(board, generator, 0xE)
    board.drain()
    for member in range(DATA_MEMBERS + 1):
        expect(errors, block.completion(0xE, member) is Completion.APPLIED,
               f"completion 0xe/{member} not applied")
    return errors


def scenario_late_duplicate(defect):
    block = Block(defect)
    board = Scoreboard(block)
    generator = random.Random(6)
    errors = board.errors
    block.apb_write(REG_CMD, CMD_RESUME)
    send_stripe(board, generator, 0xF)
    board.drain()
    for member in range(DATA_MEMBERS + 1):
        block.completion(0xF, member)

    # Repeat an old completion after the tag has been reused
    send_stripe(board, generator, 0xF)
    board.drain(BEATS)
    expect(errors, block.completion(0xF, 0) is Completion.APPLIED,
           "late duplicate not taken for the reused tag")
    expect(errors, block.completion(0xF, 0) is Completion.BAD,
           "own completion after a late duplicate not dropped")
    return errors


def scenario_release_waits(defect):
    block = Block(defect, hold_folds=True)
    board = Scoreboard(block)
    generator = random.Random(7)
    errors = board.errors
    block.apb_write(REG_CMD, CMD_RESUME)
    board.send(0x11, 0, 0, random_beat(generator))
    board.send(0x11, 0, 2, random_beat(generator))

    # Hold the entry until its folds commit
    block.apb_write(REG_CMD, CMD_RELEASE | (0x11 << 16))
    expect(errors, (block.status() >> 8) & 0x1F == 1, "entry freed with folds in flight")
    expect(errors, not block.host_ready(0x11, 0, 0), "released tag reopened early")
    block.commit_folds()
    expect(errors, block.host_ready(0x11, 0, 0), "released tag still waits")
    expect(errors, (block.status() >> 16) & 0x7F == SEGMENT_SLOTS, "slots not freed")
    return errors


def scenario_commands(defect):
    block = Block(defect, faulty_srams={(2, 3)})
    board = Scoreboard(block)
    generator = random.Random(8)
    errors = board.errors
    expect(errors, block.apb_read(REG_ID) == (ID_VALUE, False), "ID wrong")
    expect(errors, block.apb_read(0x100) == (0, True), "unmapped read answered")
    block.apb_write(REG_CMD, CMD_RESUME)

    # Refuse commands that do not apply
    send_stripe(board, generator, 0x12)
    block.apb_write(REG_CMD, CMD_ABORT | (0x12 << 16))
    block.apb_write(REG_CMD, CMD_RELEASE | (0x12 << 16))
    block.apb_write(REG_CMD, CMD_MBIST_START)
    expect(errors, block.err == ERR_ABORT_REFUSED | ERR_RELEASE_REFUSED | ERR_MBIST_REFUSED,
           f"refusal flags {block.err:#x}")

    # Run the memory test with the inject bit
    board.drain()
    for member in range(DATA_MEMBERS + 1):
        block.completion(0x12, member)
    block.apb_write(REG_CTRL, CTRL_MBIST_INJECT)
    block.apb_write(REG_IRQ_MASK, IRQ_MASK_MBIST_DONE)
    block.apb_write(REG_CMD, CMD_MBIST_START)
    expect(errors, block.mbist_done and block.mbist_fail, "memory test did not fail")
    expect(errors, block.apb_read(REG_MBIST_RESULT)[0] == 0x1111 | (1 << 11),
           f"MBIST_RESULT {block.apb_read(REG_MBIST_RESULT)[0]:#x}")
    expect(errors, block.irq, "irq not raised for MBIST_DONE")
    expect(errors, not block.host_ready(0x13, 0, 0), "host port open after the memory test")
    block.core_reset()
    block.apb_write(REG_CMD, CMD_RESUME)
    expect(errors, block.host_ready(0x13, 0, 0), "host port closed after reset and RESUME")
    expect(errors, block.ctrl == CTRL_MBIST_INJECT, "core reset cleared CTRL")
    return errors


def scenario_rate(defect):
    errors = []
    expect(errors, egress_bound_cycles(32) / 32 == 80.0, "egress bound is not 80 cycles")
    return errors


def scenario_uncontended_miss(defect):
    errors = []
    table = ParityTable(defect=defect)

    # Send a later member's beat to an idle block
    landed = None
    for stage in range(COMMAND_STAGE, COMMAND_STAGE + 12):
        write = (5, False) if stage == COMMAND_STAGE else None
        result = table.step(write)
        if stage == COMMAND_STAGE:
            expect(errors, result.read is not None and result.read == result.opened,
                   "miss did not read port A at once")
        if result.landed is not None:
            landed = stage
            expect(errors, result.landed == (5, 1), f"write reported {result.landed}")
    expect(errors, landed is not None, "fold never committed")
    if landed is not None:
        expect(errors, landed + 1 <= FOLD_COMMIT_CYCLES,
               f"fold committed {landed + 1} cycles after its host beat")
    expect(errors, table.live() == 0, "entry did not retire")
    return errors


def scenario_parity_burst(defect):
    errors = []

    # Let fold reads wait behind 16 drain reads, then issue oldest first
    peak_live, peak_waiting, held, reads = parity_burst(INFLIGHT_ENTRIES, 0, defect=defect)
    expect(errors, peak_waiting == BEATS, f"{peak_waiting} fold reads waited, expected {BEATS}")
    expect(errors, held == 0, f"host held {held} cycles at depth {INFLIGHT_ENTRIES}")
    expect(errors, reads == sorted(reads), "fold reads did not issue oldest first")
    expect(errors, drain_latency_bound(peak_waiting - 1) == DRAIN_LATENCY_CYCLES + BEATS - 1,
           "drain-latency bound does not grow by one per read ahead")

    # Hold the host only while a miss would find the table full
    table = ParityTable(2, defect)
    table.step((1, False), 0x100)
    table.step((2, False), 0x101)
    expect(errors, table.reads_waiting == 2, "misses beside drain reads did not wait")
    expect(errors, table.would_hold(3) and not table.would_hold(1), "hold does not follow the full table")
    result = table.step((1, False))
    expect(errors, result.hit == 0 and result.read == 0, "hit on a waiting entry or oldest read lost")
    for _ in range(12):
        if table.step().overflow:
            errors.append("in-flight table overflow")
    expect(errors, table.live() == 0, "table did not empty")
    return errors


def scenario_random_table(defect):
    errors = []
    generator = random.Random(9)
    table = ParityTable(4, defect)
    sent = reported = 0
    reads = []

    # Offer random beats and drain reads, held as the top holds them
    for cycle in range(3000):
        write = None
        if cycle < 2900 and generator.random() < 0.8:
            address = generator.randrange(8)
            if not table.would_hold(address):
                write = (address, generator.random() < 0.3)
                sent += 1
        drain = 0x100 if generator.random() < 0.3 else None
        result = table.step(write, drain)
        if result.overflow:
            errors.append(f"in-flight table overflow at cycle {cycle}")
            break
        if result.read is not None:
            reads.append(table.entries[result.read].order)
        if result.landed is not None:
            reported += result.landed[1]
        addresses = [entry.address for entry in table.entries if entry is not None]
        if len(addresses) != len(set(addresses)):
            errors.append(f"two live entries for one word at cycle {cycle}")
            break
    expect(errors, table.live() == 0, "table did not empty")
    expect(errors, reported == sent, f"{sent} folds sent, {reported} reported")
    expect(errors, reads == sorted(reads), "fold reads did not issue oldest first")
    return errors


SCENARIOS = [
    ("two interleaved stripes", scenario_interleaved),
    ("tag error, abort and release", scenario_tag_error),
    ("early, duplicate and unknown completions", scenario_completions),
    ("seventeenth stripe waits", scenario_table_limit),
    ("stale completion after a core reset", scenario_reset),
    ("late duplicate after the tag is reused", scenario_late_duplicate),
    ("release waits for folds in flight", scenario_release_waits),
    ("refused commands and memory test", scenario_commands),
    ("egress-bound rate", scenario_rate),
    ("uncontended miss commits in 8 cycles", scenario_uncontended_miss),
    ("fold reads wait behind a parity burst", scenario_parity_burst),
    ("random beats and drain reads", scenario_random_table),
]


def self_test(defect):
    passed = failed = 0
    for name, scenario in SCENARIOS:
        print(f"self-test: {name} ...", flush=True)
        try:
            errors = scenario(defect)
        except Exception as error:
            errors = [f"{type(error).__name__}: {error}"]
        if errors:
            failed += 1
            shown = "; ".join(errors[:3])
            if len(errors) > 3:
                shown += f"; and {len(errors) - 3} more"
            print(f"FAIL {name}: {shown}")
        else:
            passed += 1
            print(f"PASS {name}")
    print(f"{passed} passed, {failed} failed")
    return failed == 0


def burst_table(defect):
    print("depth  peak live  peak waiting  cycles held")
    for depth in range(8, 25):
        rows = [parity_burst(depth, start, defect=defect) for start in range(DATA_MEMBERS * BEATS)]
        print(f"{depth:5}  {max(row[0] for row in rows):9}  {max(row[1] for row in rows):12}"
              f"  {max(row[2] for row in rows):11}")


def main():
    parser = argparse.ArgumentParser(description="Raintree-SBA reference model")
    parser.add_argument("--self-test", action="store_true", help="run the built-in scenarios")
    parser.add_argument("--break", dest="defect", choices=DEFECTS,
                        help="build the model with a known defect, which the self-test must catch")
    parser.add_argument("--burst", action="store_true",
                        help="print the in-flight table's peak use behind a parity burst at each depth")
    arguments = parser.parse_args()
    if arguments.burst:
        burst_table(arguments.defect)
        return 0
    if not arguments.self_test:
        parser.print_help()
        return 2
    return 0 if self_test(arguments.defect) else 1


if __name__ == "__main__":
    sys.exit(main())
