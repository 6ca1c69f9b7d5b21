#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : testbench inputs and expected results per run
# ============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import sdg_model as sdg                                                     # noqa: E402

# ----------------------------------------------------------------------------
# Script operations (one 192-bit word each)
# ----------------------------------------------------------------------------

OP_END         = 0x00
OP_TILE        = 0x01   # a64 descriptor
OP_WAIT_IDLE   = 0x02   # x32 tokens expected in this segment
OP_RING        = 0x03   # a64 ring word, b64 {alternative, expected}
OP_WAIT        = 0x04   # x32 core cycles
OP_MEASURE     = 0x05   # x32 {draws left out at the start, 1 start / 0 stop}
OP_L2          = 0x06   # x32 {arready low %, rvalid gap %, latency}
OP_CREDIT      = 0x07   # x32 {probability %, depth, mode}
OP_OVERFLOW    = 0x08   # grant past 63 credits while idle
OP_CORE_RESET  = 0x09   # x32 {length, delay}; a64 ring word issued in reset
OP_RING_RESET  = 0x0A   # x32 {length, delay}
OP_BOTH_RESET  = 0x0B   # x32 {ring length, core length}; a64 delay
OP_TILE_GAP    = 0x0C   # x32 largest random gap before a descriptor
OP_WAIT_RING   = 0x0D   # until no ring request is open
OP_CONFIG      = 0x0E   # a64 L2 window base
OP_LATENCY     = 0x0F   # x32 bit 0 measure latency of single-group draws, bit 1 check each packet
OP_WAIT_GROUP  = 0x10   # x32 core cycles after the next accepted group beat
OP_FRONT_END   = 0x11   # x32 {early grant edge, 7'b0, hold, quiet edges, release edge}

# L2 flags
L2_GARBLE      = 1 << 0    # an errored beat carries random data

# ring operation flags
RING_WAIT      = 1 << 0    # wait for the reply
RING_CHECK     = 1 << 1    # compare reply data with b64[31:0]
RING_STALLS    = 1 << 2    # expected data is the stall count seen at the port
RING_EITHER    = 1 << 3    # b64[63:32] is also accepted
RING_INJECTED  = 1 << 4    # return once the word has been sampled
RING_TIMED     = 1 << 5    # REGISTERS read checked against the lanes sent meanwhile
RING_BUSY      = 1 << 6    # sent while another request is pending: busy first, then repeated
RING_BEFORE    = 1 << 7    # a read that replies in a core reset must give b64[31:0]

# reset flags
RESET_RANDOM   = 1 << 0    # delay is the largest of a random delay
RESET_RING_REQ = 1 << 1    # issue a64 as a ring request during the reset
RESET_SAME_END = 1 << 2    # both resets end together

# credit modes
CREDIT_FAST    = 0
CREDIT_RANDOM  = 1
CREDIT_BURST   = 2
CREDIT_NONE    = 3
CREDIT_QUEUE   = 4      # grants its depth once, then each entry it frees


# expected-result words
EXPECT_DRAW    = 0x1
EXPECT_CHANGE  = 0x2
EXPECT_SEGMENT = 0x3
EXPECT_END     = 0xF

# render front end: its synchronizer releases at edge 1, 2 or 3 after the reset
# pin rises, and sb_credit stays 0 for six edges after that release
RELEASE_EARLY  = 1
RELEASE_USUAL  = 2
RELEASE_LATE   = 3
QUIET_EDGES    = 6

WINDOW_BEATS   = 65536
SCRIPT_WORDS   = 4096
EXPECT_WORDS   = 65536


def ring_word(address, data=0, write=False, hop=0, reply=False, busy=False):
    return ((int(busy) << 46) | ((hop & 0xF) << 42) | (int(write) << 41)
            | (int(reply) << 40) | ((address & 0xFF) << 32) | (data & 0xFFFFFFFF))


# ----------------------------------------------------------------------------
# One run: memory image, script and expected results
# ----------------------------------------------------------------------------

class Case:
    def __init__(self, name, seed, window_base=0):
        self.name        = name
        self.rng         = random.Random(seed)
        self.window_base = window_base
        self.memory      = sdg.Memory()
        self.block       = sdg.Block(self.memory)
        self.plan        = sdg.Shadow()
        self.previous    = [0] * sdg.REGISTERS
        self.next_free   = 0
        self.script      = []
        self.segments    = [[]]
        self.draw_id     = 0x100
        self.idle        = True
        self.waiting     = []
        self.later       = []
        self.op(OP_CONFIG, a64=window_base)

    # script

    def op(self, code, flags=0, x32=0, a64=0, b64=0):
        self.script.append((code, flags, x32, a64, b64))

    def tokens(self):
        return len(self.segments[-1])

    # memory placement

    def window_address(self, offset):
        assert 0 <= offset < WINDOW_BEATS * 64
        return (self.window_base + offset) & sdg.ADDRESS_MASK

    def allocate(self, beats, cross_4k=False, page_end=False, page_offset=None):
        start = self.next_free
        if page_offset is not None:
            start = (start + 4095) // 4096 * 4096 + page_offset
        elif cross_4k:
            page  = (start + 4095) // 4096 * 4096 + 4096
            start = page - 64 * self.rng.randint(1, min(beats - 1, 63))
        elif page_end:
            start = (start + 4095) // 4096 * 4096 + 4096 - 64
        self.next_free = start + 64 * beats
        assert self.next_free <= WINDOW_BEATS * 64, "window full"
        return self.window_address(start)

    def put(self, address, data, resp=0, kind=sdg.KIND_NONE):
        assert ((address - self.window_base) & sdg.ADDRESS_MASK) < WINDOW_BEATS * 64
        self.memory.write(address, data, resp, kind)

    # group contents

    def random_word(self):
        return self.rng.getrandbits(32)

    def craft(self, group, changes, revert=False):
        """16 words that differ from the shadow's content in `changes` registers.

        The shadow's content is kept across a reset, a clear and a disabled slice,
        so a group whose valid bit was not cleared would show too few changes.
        """
        base      = group * 16
        words     = [self.plan.values[base + j] for j in range(16)]
        positions = self.rng.sample(range(16), changes)
        for j in positions:
            current = self.plan.values[base + j]
            value   = self.previous[base + j] if revert else self.random_word()
            while value == current:
                value = self.random_word()
            words[j] = value
        return words

    def words_for(self, group, changed=(), reverted=()):
        """16 words: new values in `changed`, the values before the last change in `reverted`."""
        base  = group * 16
        words = [self.plan.values[base + j] for j in range(16)]
        for j in changed:
            value = self.random_word()
            while value == self.plan.values[base + j]:
                value = self.random_word()
            words[j] = value
        for j in reverted:
            assert self.previous[base + j] != self.plan.values[base + j]
            words[j] = self.previous[base + j]
        return words

    def apply(self, group, words):
        base = group * 16
        if (self.plan.enable >> (group % sdg.SLICES)) & 1:
            for j in range(16):
                if self.plan.values[base + j] != words[j]:
                    self.previous[base + j] = self.plan.values[base + j]
        return self.plan.compare(group, words)

    # records and tiles

    def record(self, groups, error_beat=None, error_resp=2, group_count=None,
               bitmap=None, cross_4k=False, page_end=False, high_bits=0):
        """groups: list of (group, words) in ascending order; returns a draw entry."""
        bitmap = sum(1 << g for g, _ in groups) if bitmap is None else bitmap
        count  = len(groups) if group_count is None else group_count
        beats  = 1 + count
        start  = self.allocate(beats, cross_4k=cross_4k, page_end=page_end)
        self.put(start, bitmap, error_resp if error_beat == 0 else 0, sdg.KIND_HEADER)
        for position in range(count):
            words = groups[position][1] if position < len(groups) else \
                [self.random_word() for _ in range(16)]
            resp  = error_resp if position + 1 == error_beat else 0
            self.put(start + 64 * (1 + position), sdg.words_beat(words), resp, sdg.KIND_GROUP)

        # plan follows the groups that reach the slices
        header_error = error_beat == 0 or bin(bitmap).count("1") != count
        if not header_error:
            for position, (group, words) in enumerate(groups):
                if error_beat is not None and position + 1 >= error_beat:
                    break
                self.apply(group, words)
        self.draw_id = (self.draw_id + 1) & 0xFFFF
        unit = ((start >> 6) | (high_bits << 34))
        return sdg.draw_entry(self.draw_id, count, unit)

    def unread_entry(self):
        """Entry of a dropped bucket beat: its record line is never written."""
        self.draw_id = (self.draw_id + 1) & 0xFFFF
        return sdg.draw_entry(self.draw_id, self.rng.randint(0, 8), self.allocate(1) >> 6)

    def draw(self, groups, **options):
        """Draw of groups given as {group: changes}; returns its entry."""
        revert = options.pop("revert", False)
        listed = []
        for group in sorted(groups):
            words = self.craft(group, groups[group], revert=revert)
            listed.append((group, words))
        return self.record(listed, **options)

    def tile(self, entries, bucket_errors=(), cross_4k=False, reserved=0, page_offset=None,
             bucket_resp=2, waiting=False):
        """waiting: the script keeps the tile's bucket read from starting until start_waiting."""
        if waiting:
            self.op(OP_TILE)
            self.waiting.append((len(self.script) - 1, entries, self.block.bucket_base))
            self.idle = False
            return None
        assert not self.waiting, "tile behind a tile whose bucket read waits"
        descriptor = self.bucket(entries, bucket_errors, cross_4k, reserved, page_offset,
                                 bucket_resp)
        self.op(OP_TILE, a64=descriptor)
        results = self.block.run_tile(descriptor)
        self.segments[-1].extend(results)
        self.idle = False
        return results

    def start_waiting(self):
        """The waiting tiles' bucket reads start, each at the bucket base as it stands now.

        The bucket lies at the base of this point, and the base of the point where
        the tile was taken would address a line outside the L2 window.
        """
        for index, entries, taken_base in self.waiting:
            descriptor = self.bucket(entries)
            offset     = descriptor & ((1 << 34) - 1)
            stale      = (taken_base + 64 * offset - self.window_base) & sdg.ADDRESS_MASK
            assert taken_base == self.block.bucket_base or stale >= WINDOW_BEATS * 64
            self.script[index] = (OP_TILE, 0, 0, descriptor, 0)
            self.segments[-1].extend(self.block.run_tile(descriptor))
        self.waiting = []

    def later_tile(self):
        """A tile sent at this point of the script whose draws fill_tile makes later.

        The model runs tiles in script order, so a tile that is taken before a
        SLICE_ENABLE write but replays with the new enables is made after it.
        """
        assert not self.waiting, "tile behind a tile whose bucket read waits"
        self.op(OP_TILE)
        self.later.append(len(self.script) - 1)
        self.idle = False

    def fill_tile(self, entries):
        index      = self.later.pop(0)
        descriptor = self.bucket(entries)
        self.script[index] = (OP_TILE, 0, 0, descriptor, 0)
        self.segments[-1].extend(self.block.run_tile(descriptor))

    def bucket(self, entries, bucket_errors=(), cross_4k=False, reserved=0, page_offset=None,
               bucket_resp=2):
        """Bucket of `entries` at the current base; returns the tile descriptor."""
        beats  = (len(entries) + 7) // 8
        offset = None
        if beats:
            start = self.allocate(beats, cross_4k=cross_4k and beats > 1, page_offset=page_offset)
            for beat in range(beats):
                data = 0
                for e, entry in enumerate(entries[8 * beat: 8 * beat + 8]):
                    data |= entry << (64 * e)

                # entries past the draw count name records that do not exist
                for e in range(len(entries[8 * beat: 8 * beat + 8]), 8):
                    data |= sdg.draw_entry(self.rng.getrandbits(16), self.rng.randint(1, 16),
                                           self.rng.getrandbits(38)) << (64 * e)
                resp = bucket_resp if beat in bucket_errors else 0
                self.put(start + 64 * beat, data, resp, sdg.KIND_BUCKET)
            offset = ((start - self.block.bucket_base) & sdg.ADDRESS_MASK) >> 6
        else:
            offset = self.rng.getrandbits(34)
        return sdg.tile_descriptor(len(entries), offset, reserved)

    def wait_idle(self):
        assert not self.waiting, "bucket read never started"
        assert not self.later, "tile without draws"
        self.op(OP_WAIT_IDLE, x32=self.tokens())
        self.idle = True
        self.check_plan()

    def check_plan(self):
        for group in range(sdg.GROUPS):
            assert self.plan.valid[group] == self.block.shadow.valid[group], group
            if self.plan.valid[group]:
                base = 16 * group
                assert self.plan.values[base:base + 16] == \
                    self.block.shadow.values[base:base + 16], group

    # ring

    def ring_write(self, address, data, wait=True, busy=False, in_tile=False):
        """in_tile: an enable write that lands while the last tile sent streams.

        Every tile sent so far is modelled with the old enables, so the tile in
        flight must be the last of them, with at most a later_tile behind it.
        """
        flags = RING_CHECK | (RING_WAIT if wait else 0) | (RING_BUSY if busy else 0)
        # a base write may meet only tiles whose bucket reads have started or wait
        if address == sdg.REG_ENABLE:
            assert self.idle or in_tile, "slice enables written while busy"
        if address in (sdg.REG_BASE_LO, sdg.REG_BASE_HI):
            assert self.idle or self.waiting, "bucket base written while busy"
        self.op(OP_RING, flags, a64=ring_word(address, data, write=True), b64=data)
        self.block.register_write(address, data)
        if address == sdg.REG_ENABLE:
            self.plan.set_enable(data & 0xFF)

    def ring_read(self, address, wait=True, check=True, injected=False, busy=False):
        flags = (RING_WAIT if wait else 0) | (RING_CHECK if check else 0) \
            | (RING_INJECTED if injected else 0) | (RING_BUSY if busy else 0)
        if check and address >= sdg.REG_TILES:
            assert self.idle, "counter read while busy"
        self.op(OP_RING, flags, a64=ring_word(address), b64=self.block.register_read(address))

    def front_end(self, release=RELEASE_USUAL, quiet=QUIET_EDGES, hold=False, early_grant=0):
        """Render front end: reset release, first grant, entries held."""
        self.op(OP_FRONT_END, x32=(early_grant << 24) | (int(hold) << 16) | (quiet << 8) | release)

    def ring_raw(self, word, flags=0, expected=0):
        self.op(OP_RING, flags, a64=word, b64=expected)

    def check_counters(self):
        assert self.idle
        for address in (sdg.REG_TILES, sdg.REG_DRAWS, sdg.REG_GROUPS,
                        sdg.REG_REGISTERS, sdg.REG_ERRORS):
            self.ring_read(address)
        self.op(OP_RING, RING_WAIT | RING_CHECK | RING_STALLS, a64=ring_word(sdg.REG_STALLS))

    # resets

    def core_reset_model(self):
        self.block.reset_core()
        self.plan.reset()
        self.segments.append([])
        self.idle = True

    # output

    def write(self, folder):
        path = os.path.join(folder, self.name)
        os.makedirs(path, exist_ok=True)
        banner = f"// generated by tests/gen_cases.py ({self.name}); do not edit\n"

        # memory and line tags
        lines = sorted(self.memory.lines.items(),
                       key=lambda item: ((item[0] << 6) - self.window_base) & sdg.ADDRESS_MASK)
        with open(os.path.join(path, "memory.hex"), "w") as data_file, \
                open(os.path.join(path, "tags.hex"), "w") as tag_file:
            data_file.write(banner)
            tag_file.write(banner)
            for line_address, line in lines:
                index = (((line_address << 6) - self.window_base) & sdg.ADDRESS_MASK) >> 6
                data_file.write(f"@{index:x} {line.data:0128x}\n")
                tag_file.write(f"@{index:x} {(line.kind << 2) | line.resp:02x}\n")

        # script
        assert len(self.script) < SCRIPT_WORDS
        with open(os.path.join(path, "script.hex"), "w") as script_file:
            script_file.write(banner)
            for code, flags, x32, a64, b64 in self.script + [(OP_END, 0, 0, 0, 0)]:
                script_file.write(f"{code:02x}{flags:06x}{x32:08x}{a64:016x}{b64:016x}\n")

        # expected draws, one segment per core reset
        words = []
        for segment in self.segments:
            for result in segment:
                words.append((EXPECT_DRAW << 60) | (int(result.error) << 48)
                             | (len(result.changes) << 32) | result.draw_id)
                for address in sorted(result.changes):
                    words.append((EXPECT_CHANGE << 60) | (address << 32) | result.changes[address])
            words.append(EXPECT_SEGMENT << 60)
        words.append(EXPECT_END << 60)
        assert len(words) < EXPECT_WORDS
        with open(os.path.join(path, "expect.hex"), "w") as expect_file:
            expect_file.write(banner)
            for word in words:
                expect_file.write(f"{word:016x}\n")

        draws   = sum(len(segment) for segment in self.segments)
        changes = sum(len(r.changes) for segment in self.segments for r in segment)
        print(f"{self.name:14s} draws {draws:5d} changes {changes:6d} "
              f"lines {len(self.memory.lines):6d} script {len(self.script):5d}")


# ----------------------------------------------------------------------------
# Helpers for group choices
# ----------------------------------------------------------------------------

def spread(rng, groups, total, limit=16):
    """Split `total` changes over `groups` with each share at most `limit`."""
    shares = [total // len(groups)] * len(groups)
    for i in range(total - sum(shares)):
        shares[i] += 1
    for _ in range(4 * len(groups)):
        a, b = rng.randrange(len(groups)), rng.randrange(len(groups))
        step = rng.randint(1, 3)
        if shares[a] - step >= 0 and shares[b] + step <= limit:
            shares[a] -= step
            shares[b] += step
    return dict(zip(groups, shares))


def slice_groups(slice_number, count, rng=None):
    groups = list(range(slice_number, sdg.GROUPS, sdg.SLICES))
    return sorted(rng.sample(groups, count)) if rng else groups[:count]


def full(groups):
    return {g: 16 for g in groups}


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def case_workload(seed):
    case = Case("workload", seed)
    rng  = case.rng
    case.op(OP_L2, x32=20)
    case.op(OP_CREDIT, x32=(63 << 8) | CREDIT_FAST)

    # pool of 8 groups per slice, visited once to set the valid bits
    pool = {s: slice_groups(s, 8, rng) for s in range(sdg.SLICES)}
    for half in (0, 1):
        groups = [g for s in range(sdg.SLICES) for g in pool[s][4 * half: 4 * half + 4]]
        case.tile([case.draw(full(groups))])
    case.wait_idle()

    # measured tiles: 32 groups and 128 changes per draw
    case.op(OP_MEASURE, x32=1)
    for _ in range(4):
        entries = []
        for _ in range(16):
            groups = [g for s in range(sdg.SLICES) for g in rng.sample(pool[s], 4)]
            entries.append(case.draw(spread(rng, groups, 128)))
        case.tile(entries)
    case.wait_idle()
    case.op(OP_MEASURE, x32=0)
    case.check_counters()
    return case


def case_latency(seed):
    case = Case("latency", seed)
    rng  = case.rng
    case.op(OP_L2, x32=4)
    case.op(OP_CREDIT, x32=(63 << 8) | CREDIT_FAST)
    case.op(OP_LATENCY, x32=3)
    groups = [s + 8 * rng.randrange(64) for s in range(sdg.SLICES)]
    for changes in (16, 1, 16, 0, 5):
        for group in groups:
            case.tile([case.draw({group: changes})])
            case.wait_idle()
    case.check_counters()

    # the marker after 4, 8 or 12 changes rides with the last full packet
    for changes in (4, 8, 12, 2, 15):
        for group in groups:
            case.tile([case.draw({group: changes})])
            case.wait_idle()
    case.check_counters()
    return case


def case_same_address(seed):
    case = Case("same_address", seed)
    rng  = case.rng
    case.op(OP_L2, x32=16)
    case.op(OP_CREDIT, x32=(63 << 8) | CREDIT_FAST)

    # one group per draw, same group in consecutive draws
    group = rng.randrange(sdg.GROUPS)
    case.tile([case.draw({group: 16})])
    for tile in range(3):
        entries = []
        for n in range(12):
            entries.append(case.draw({group: rng.randint(0, 16)}, revert=(n % 2 == 1)))
        case.tile(entries)
    case.wait_idle()

    # last group of a draw is the first group of the next
    pool = sorted(rng.sample(range(sdg.GROUPS), 12))
    case.tile([case.draw(full(pool))])
    entries = []
    for n in range(16):
        chosen = sorted(rng.sample(pool, 3))
        if entries:
            chosen = sorted(set(chosen[:2] + [last]))
        last = max(chosen)
        groups = {g: rng.randint(1, 16) for g in chosen}
        entries.append(case.draw(groups, revert=(n % 3 == 0)))
    case.tile(entries)
    case.wait_idle()

    # held slice 0 squeezes the header gap: same group back to back in the slice
    heavy = slice_groups(0, 10)
    case.tile([case.draw(full(heavy + [97]))])
    case.wait_idle()
    entries = []
    for n in range(12):
        chosen = {g: 16 for g in heavy[:6]}
        chosen[heavy[6 + n % 2]] = rng.randint(2, 16)
        entries.append(case.draw(chosen, revert=(n % 2 == 0)))
        entries.append(case.draw({heavy[6 + n % 2]: rng.randint(1, 16), 97: rng.randint(0, 4)},
                                 revert=(n % 2 == 1)))
    case.tile(entries[:12])
    case.tile(entries[12:])
    case.wait_idle()

    # other slice index of one slice back to back, no bypass wanted
    entries = [case.draw({heavy[1]: 16}), case.draw({heavy[0]: 16, heavy[1]: 8}),
               case.draw({heavy[0]: 5}), case.draw({heavy[0]: 7, heavy[1]: 3})]
    case.tile(entries)
    case.wait_idle()
    case.check_counters()

    # slice 0 held while two small groups and an end flag alone reach it, then the
    # same group again in the next draw; the hold moves with the credit delay
    for full_groups in (3, 4, 5):
        for delay in range(0, 12, 2):
            case.op(OP_CREDIT, x32=CREDIT_NONE)
            groups = {g: 16 for g in heavy[:full_groups]}
            groups.update({heavy[6]: rng.randint(1, 4), heavy[7]: rng.randint(1, 4),
                           heavy[7] + 1: rng.randint(0, 2)})
            entries = [case.draw(groups),
                       case.draw({heavy[7]: rng.randint(1, 4)}, revert=True),
                       case.draw({heavy[7]: rng.randint(1, 4), heavy[8]: 2})]
            case.tile(entries)
            case.op(OP_WAIT_GROUP, x32=delay)
            case.op(OP_CREDIT, x32=(63 << 8) | CREDIT_FAST)
            case.wait_idle()
    case.check_counters()
    return case


def case_one_slice(seed):
    case  = Case("one_slice", seed)
    rng   = case.rng
    slice0 = slice_groups(0, 32)
    case.op(OP_L2, x32=16)
    case.op(OP_CREDIT, x32=(63 << 8) | CREDIT_FAST)

    # after reset: 16-change groups back to back to slice 0
    case.tile([case.draw(full(slice0))])
    case.wait_idle()

    # the worst arrangement of 128 changes in one slice: 24 unchanged groups
    # of slices 1 to 7, then slice 0's eight 16-change groups in a row, every
    # group visited once before
    others = [g for g in range(1, 28) if g % sdg.SLICES]
    heavy0 = list(range(256, 320, sdg.SLICES))
    case.tile([case.draw(full(others + heavy0))])
    case.wait_idle()
    # the window's first draw, after an empty pipeline, is left out of the
    # sustained figure and printed on its own
    case.op(OP_MEASURE, x32=(1 << 8) | 1)
    for _ in range(2):
        case.tile([case.draw({**{g: 0 for g in others}, **full(heavy0)}) for _ in range(8)])
    case.wait_idle()
    case.op(OP_MEASURE, x32=0)

    # slice 0 disabled: every register of every group is sent
    case.ring_write(sdg.REG_ENABLE, 0xFE)
    case.tile([case.draw({g: rng.randint(0, 4) for g in slice0[:16]}),
               case.draw({g: 0 for g in slice0[8:24] + [3, 5]})])
    case.wait_idle()

    # enabled again: valid bits cleared, first visit sends all
    case.ring_write(sdg.REG_ENABLE, 0xFF)
    case.tile([case.draw({g: 0 for g in slice0[:12]}),
               case.draw({g: 0 for g in slice0[:12]}),
               case.draw({g: rng.randint(0, 16) for g in slice0[4:20]})])
    case.wait_idle()
    case.check_counters()

    # after reset, six full groups then group 0 twice, credits withheld for 0 to 12
    # cycles after the first group: holds fall on each stage of the group 0 visits
    heavy = slice_groups(0, 6)
    for delay in range(13):
        case.op(OP_CREDIT, x32=CREDIT_NONE)
        case.op(OP_CORE_RESET, 0, x32=(16 << 16) | 0)
        case.core_reset_model()
        first  = case.draw(full(heavy))
        second = case.record([(0, case.words_for(0, changed=range(4)))])
        third  = case.record([(0, case.words_for(0, changed=(4, 5), reverted=(0, 1)))])
        case.tile([first, second, third])
        case.op(OP_WAIT_GROUP, x32=delay)
        case.op(OP_CREDIT, x32=(63 << 8) | CREDIT_FAST)
        case.wait_idle()

        # the shadow after the holds
        case.tile([case.draw({g: 1 for g in heavy})])
        case.wait_idle()
    case.check_counters()

    hold_boundaries(case)
    return case


def hold_boundaries(case):
    """Slice 0's buffer at each occupancy o with a drain of r entries pending.

    Slice 0 has no packet credit while its buffer fills to o entries, the head
    being r - 1 changes and a marker, and a group of 33 + r - o items waits at
    the rank stage. The first credit drains r entries, which leaves one entry
    too few, so the rank stage must hold once more. The groups that follow
    fill the input skid, at a different pointer position from one case to the
    next, while the hold lasts.
    """
    rng    = case.rng
    slice0 = slice_groups(0, 24, rng)
    other  = slice_groups(1, 2, rng)

    # the visits use up every credit beyond the queue of 4
    case.op(OP_CREDIT, x32=(100 << 16) | (4 << 8) | CREDIT_QUEUE)
    case.tile([case.draw(full(slice0 + other))])
    case.wait_idle()

    def slice0_draw(items):
        """A draw that puts `items` entries, the last a marker, into slice 0."""
        if items == 1:
            return case.draw({other[1]: 0})
        return case.draw({rng.choice(slice0): items - 1})

    scenarios = [(16, 1)] + [(o, r) for r in range(1, 6) for o in range(16 + r, 33)]
    for number, (occupancy, removed) in enumerate(scenarios):

        # the front end's 4 credits used up, then slice 0's 4 packet credits
        case.front_end(hold=True)
        entries = [case.draw({other[0]: 4}), case.draw({slice0[0]: 16})]

        # head, filler up to the occupancy, then the group that must wait
        entries.append(slice0_draw(removed))
        filler = occupancy - removed
        while filler > 0:
            items = min(filler, 17)
            if filler - items == 1:
                items -= 1
            entries.append(slice0_draw(items))
            filler -= items
        entries.append(slice0_draw(min(33 + removed - occupancy, 17)))

        # more groups behind it fill the input skid for the rest of the hold; the
        # header beat between the two records moves the skid's pointers along
        split = 1 + number % 3
        entries.append(case.draw({g: 1 for g in slice0[1:1 + split]}))
        entries.append(case.draw({g: 1 for g in slice0[1 + split:10]}))
        case.tile(entries)
        case.op(OP_WAIT, x32=150)
        case.front_end()
        case.wait_idle()
    case.op(OP_CREDIT, x32=(63 << 8) | CREDIT_FAST)
    case.check_counters()


def case_large_tiles(seed):
    case = Case("large_tiles", seed)
    rng  = case.rng
    case.op(OP_L2, x32=(30 << 24) | (30 << 16) | 64)
    case.op(OP_CREDIT, x32=(63 << 8) | CREDIT_FAST)
    case.op(OP_TILE_GAP, x32=20)

    def small_draw():
        groups = sorted(rng.sample(range(sdg.GROUPS), rng.randint(1, 2)))
        return case.draw({g: rng.randint(0, 16) for g in groups})

    for size in (100, 17, 0, 9, 16, 60):
        case.tile([small_draw() for _ in range(size)], cross_4k=(size == 9),
                  reserved=rng.getrandbits(14))
    case.wait_idle()
    case.check_counters()

    # counters past the carry out of their low byte: 300 tiles without draws, 300
    # draws without groups and 300 draws with an errored header
    case.op(OP_L2, x32=16)
    case.op(OP_TILE_GAP, x32=0)
    for _ in range(300):
        case.tile([])
    case.tile([case.record([]) for _ in range(300)])
    case.tile([case.record([], error_beat=0) for _ in range(300)])
    case.wait_idle()
    case.check_counters()

    # buckets that reach a 4 KB boundary: more than eight draws from offset 0xFC0
    # are read as two single-beat bursts, from aligned and unaligned bases
    case.op(OP_L2, x32=(30 << 24) | (30 << 16) | 40)
    for base in (0x0000_0000, 0x0010_0000, 0x0000_0440, 0x0003_1FC0):
        case.ring_write(sdg.REG_BASE_LO, base)
        for size, page_offset in ((9, 0xFC0), (16, 0xFC0), (17, 0xFC0), (24, 0xF80),
                                  (12, 0xF80), (40, 0xFC0)):
            case.tile([small_draw() for _ in range(size)], page_offset=page_offset)
        case.wait_idle()
    case.check_counters()
    return case


def case_axi_errors(seed):
    case = Case("axi_errors", seed)
    rng  = case.rng
    case.op(OP_L2, x32=(10 << 24) | (10 << 16) | 20)
    case.op(OP_CREDIT, x32=(63 << 8) | CREDIT_FAST)

    # known groups first
    groups = sorted(rng.sample(range(sdg.GROUPS), 8))
    case.tile([case.draw(full(groups))])
    case.wait_idle()

    def some():
        return {g: rng.randint(1, 8) for g in groups}

    # rresp on a group beat: first, middle, last
    entries = [case.draw(some(), error_beat=1),
               case.draw(some(), error_beat=4, error_resp=3),
               case.draw(some(), error_beat=8),
               case.draw(some())]
    case.tile(entries)

    # header error, count mismatch both ways, empty records
    entries = [case.draw(some(), error_beat=0),
               case.draw(some(), group_count=9),
               case.draw(some(), group_count=5),
               case.record([]),
               case.record([], bitmap=1 << 77),
               case.draw(some())]
    case.tile(entries)
    case.wait_idle()

    # errored bucket beat drops its eight entries; they name empty records
    dropped = []
    for n in range(8):
        address = case.allocate(1)
        case.put(address, 0, 0, sdg.KIND_HEADER)
        dropped.append(sdg.draw_entry(0x7000 + n, 0, address >> 6))
    case.tile(dropped + [case.draw(some()) for _ in range(3)], bucket_errors=(0,))
    dropped = []
    for n in range(5):
        address = case.allocate(1)
        case.put(address, 0, 0, sdg.KIND_HEADER)
        dropped.append(sdg.draw_entry(0x7100 + n, 0, address >> 6))
    case.tile([case.draw(some()) for _ in range(8)] + dropped, bucket_errors=(1,))

    # records across 4 KB pages and a truncated record address
    entries = [case.draw(some(), cross_4k=True),
               case.draw({g: 3 for g in groups[:2]}, page_end=True),
               case.draw(some(), cross_4k=True, high_bits=0x9),
               case.draw(some(), error_beat=5, cross_4k=True)]
    case.tile(entries, cross_4k=True)
    case.wait_idle()

    # whole state in one record, then a count past 512
    case.tile([case.draw(full(range(sdg.GROUPS)))])
    everything = [(g, [case.random_word() for _ in range(16)]) for g in range(sdg.GROUPS)]
    case.tile([case.record(everything, group_count=513)])
    case.tile([case.draw({g: rng.randint(0, 2) for g in range(0, sdg.GROUPS, 5)})])
    case.wait_idle()
    case.check_counters()

    # errored beats now carry random data: a header whose bits are not its groups,
    # and bucket entries that name no record
    case.op(OP_L2, L2_GARBLE, x32=(10 << 24) | (10 << 16) | 20)
    entries = []
    for resp in (1, 2, 3):
        entries.append(case.draw(some(), error_beat=0, error_resp=resp))
        entries.append(case.draw(some(), error_beat=rng.randint(1, 8), error_resp=resp))
    entries += [case.draw(some(), error_beat=0, cross_4k=True),
                case.record([], error_beat=0),
                case.draw({groups[0]: 3}, error_beat=0),
                case.draw(some())]
    case.tile(entries)

    # bucket beats in error: one of two, the partial last, both, a single one,
    # the middle of three, with each error response
    case.tile([case.unread_entry() for _ in range(8)] + [case.draw(some()) for _ in range(4)],
              bucket_errors=(0,), bucket_resp=1)
    case.tile([case.draw(some()) for _ in range(8)] + [case.unread_entry() for _ in range(5)],
              bucket_errors=(1,), bucket_resp=3)
    case.tile([case.unread_entry() for _ in range(16)], bucket_errors=(0, 1))
    case.tile([case.unread_entry() for _ in range(3)], bucket_errors=(0,))
    case.tile([case.draw(some()) for _ in range(8)] + [case.unread_entry() for _ in range(8)]
              + [case.draw(some()) for _ in range(4)], bucket_errors=(1,))
    case.tile([case.draw(some())])
    case.wait_idle()
    case.check_counters()
    return case


def case_credits(seed):
    case = Case("credits", seed)
    rng  = case.rng
    case.op(OP_L2, x32=20)

    def draws(count, changes, groups=None):
        result = []
        for _ in range(count):
            chosen = groups or sorted(rng.sample(range(sdg.GROUPS), 8))
            result.append(case.draw(spread(rng, chosen, min(changes, 16 * len(chosen)))))
        return result

    # slow grants of one credit
    case.op(OP_CREDIT, x32=(25 << 16) | (63 << 8) | CREDIT_RANDOM)
    case.tile(draws(6, 40))
    case.wait_idle()

    # bursts of up to 4 per cycle into a queue of 16
    case.op(OP_CREDIT, x32=(10 << 16) | (16 << 8) | CREDIT_BURST)
    case.tile(draws(6, 60))
    case.wait_idle()

    # starved, then released; tokens alone wait for a credit too
    case.op(OP_CREDIT, x32=(0 << 8) | CREDIT_NONE)
    fixed  = sorted(rng.sample(range(sdg.GROUPS), 4))
    case.tile([case.draw(full(fixed))])
    case.tile([case.draw({g: 0 for g in fixed}) for _ in range(3)] + draws(2, 20))
    case.op(OP_WAIT, x32=300)
    case.op(OP_CREDIT, x32=(60 << 16) | (1 << 8) | CREDIT_RANDOM)
    case.wait_idle()

    # queue of one entry granted at random
    case.op(OP_CREDIT, x32=(50 << 16) | (1 << 8) | CREDIT_RANDOM)
    case.tile([case.draw({g: 0 for g in fixed})] + draws(2, 12))
    case.wait_idle()

    # four credits at most, granted as soon as they are used
    case.op(OP_CREDIT, x32=(4 << 8) | CREDIT_FAST)
    case.tile(draws(3, 64))
    case.wait_idle()

    # full depth, then an overflowing grant
    case.op(OP_CREDIT, x32=(63 << 8) | CREDIT_FAST)
    case.tile(draws(4, 64))
    case.wait_idle()
    case.op(OP_OVERFLOW)
    case.block.credit_overflow()
    case.tile(draws(3, 32))
    case.wait_idle()
    case.check_counters()

    # merge queues filled by draws without groups, then draws whose one group ends
    # with a full packet; markers wait in the buffers behind 4, 8, 12 or 16 entries
    case.op(OP_CREDIT, x32=CREDIT_NONE)
    entries = [case.record([]) for _ in range(5)]
    for s, changes in enumerate((4, 8, 16, 4, 12, 16, 8, 4)):
        entries.append(case.draw({s + 8 * rng.randrange(64): changes}))
    entries.append(case.draw({g: 4 for g in range(16, 24)}))
    case.tile(entries)
    case.op(OP_WAIT, x32=100)
    case.op(OP_CREDIT, x32=(63 << 8) | CREDIT_FAST)
    case.wait_idle()

    # slice 0 closes each draw early while another slice still sends it
    entries = []
    for n in range(6):
        groups = {g: 16 for g in slice_groups(1 + n % 7, 4, rng)}
        groups[rng.choice(slice_groups(0, 64))] = rng.randint(0, 2)
        entries.append(case.draw(groups))
    case.tile(entries)
    case.wait_idle()

    # small groups in every slice while credits trickle: short drains at every buffer
    # position and partial packets of several slices gathered in one cycle
    for mode in ((35 << 16) | (6 << 8) | CREDIT_RANDOM, (20 << 16) | (12 << 8) | CREDIT_BURST):
        case.op(OP_CREDIT, x32=mode)
        entries = []
        for _ in range(30):
            chosen = sorted(rng.sample(range(sdg.GROUPS), rng.randint(1, 10)))
            entries.append(case.draw({g: rng.randint(1, 3) for g in chosen}))
        case.tile(entries)
        case.wait_idle()
    case.check_counters()

    front_end_resets(case)
    null_draws_in_stall(case)
    return case


def front_end_resets(case):
    """The front end's reset synchronizer releases a cycle before or after the block's.

    With a queue of 4 the front end's first grant is all its credit, so a grant
    that the block misses stops the traffic for good.
    """
    rng = case.rng

    # the last case grants at the fourth edge, the latest at which the block starts
    # counting, so it checks the block's side of the margin
    for release, quiet, delay in ((RELEASE_EARLY, QUIET_EDGES, 0), (RELEASE_LATE, QUIET_EDGES, 0),
                                  (RELEASE_EARLY, QUIET_EDGES, 60), (RELEASE_LATE, QUIET_EDGES, 60),
                                  (RELEASE_EARLY, 2, 0)):
        case.op(OP_CREDIT, x32=(100 << 16) | (4 << 8) | CREDIT_QUEUE)
        case.front_end(release, quiet)
        if delay:
            traffic(case, 1, 6, groups_per_draw=(8, 24))
        case.op(OP_CORE_RESET, 0, x32=(16 << 16) | delay)
        case.core_reset_model()

        # traffic sent at once, drained through 4 credits
        visited = sorted(rng.sample(range(sdg.GROUPS), 6))
        entries = [case.draw(full(visited))]
        for _ in range(6):
            chosen = sorted(rng.sample(range(sdg.GROUPS), 8))
            entries.append(case.draw(spread(rng, chosen, 30)))
        case.tile(entries)
        case.wait_idle()

        # all 4 credits held: 4 lanes, then 4 tokens alone, with no entry freed
        case.op(OP_WAIT, x32=8)
        case.front_end(release, quiet, hold=True)
        case.tile([case.draw({visited[0]: 4})])
        case.wait_idle()
        case.front_end(release, quiet)
        case.op(OP_WAIT, x32=8)
        case.front_end(release, quiet, hold=True)
        case.tile([case.draw({visited[1]: 0}) for _ in range(4)])
        case.wait_idle()

        # no more than 4 either: 6 changes wait for the hold to end
        case.front_end(release, quiet)
        case.op(OP_WAIT, x32=8)
        case.front_end(release, quiet, hold=True)
        case.tile([case.draw({visited[2]: 6})])
        case.op(OP_WAIT, x32=60)
        case.front_end(release, quiet)
        case.wait_idle()
        case.check_counters()

    # grants at the first and second edge after the pin rises are lost: the
    # front end does not count them, so a block that used them would overdraw
    for early in (1, 2):
        case.front_end(RELEASE_EARLY, early_grant=early)
        case.op(OP_CORE_RESET, 0, x32=(16 << 16) | 0)
        case.core_reset_model()
        visited = sorted(rng.sample(range(sdg.GROUPS), 2))
        case.tile([case.draw(full(visited))])
        case.wait_idle()
        case.op(OP_WAIT, x32=8)
        case.front_end(RELEASE_EARLY, hold=True)
        case.tile([case.draw({visited[0]: 6})])
        case.op(OP_WAIT, x32=60)
        case.front_end(RELEASE_EARLY)
        case.wait_idle()
    case.front_end()
    case.op(OP_CREDIT, x32=(63 << 8) | CREDIT_FAST)


def null_draws_in_stall(case):
    """A long state-bus credit stall while 80 draws that change nothing replay."""
    rng     = case.rng
    known   = sorted(rng.sample(range(sdg.GROUPS), 24))
    slice0  = slice_groups(0, 4, rng)
    every   = [s + 8 * rng.randrange(64) for s in range(sdg.SLICES)]
    case.op(OP_CREDIT, x32=(63 << 8) | CREDIT_FAST)
    case.tile([case.draw(full(sorted(set(known + slice0 + every))))])
    case.wait_idle()

    def null_draws(count):
        entries = []
        for n in range(count):
            kind = n % 5
            if kind == 0:
                entries.append(case.record([]))
            elif kind == 1:
                entries.append(case.draw({g: 0 for g in rng.sample(known, rng.randint(1, 4))}))
            elif kind == 2:
                entries.append(case.draw({g: 0 for g in slice0}))
            elif kind == 3:
                entries.append(case.draw({g: 0 for g in every}))
            else:
                entries.append(case.draw({g: 0 for g in known}))
        return entries

    # credits used up by a draw of 64 changes, then none for 1,500 cycles;
    # the tokens alone then leave on single credits
    case.op(OP_CREDIT, x32=CREDIT_NONE)
    case.tile([case.draw({g: 16 for g in known[:4]})] + null_draws(40))
    case.tile(null_draws(40))
    case.op(OP_WAIT, x32=1500)
    case.op(OP_CREDIT, x32=(40 << 16) | (63 << 8) | CREDIT_RANDOM)
    case.wait_idle()

    # a queue of 4 that frees nothing for 1,500 cycles
    case.op(OP_CREDIT, x32=(100 << 16) | (4 << 8) | CREDIT_QUEUE)
    case.op(OP_WAIT, x32=30)
    case.front_end(hold=True)
    case.tile(null_draws(72))
    case.op(OP_WAIT, x32=1500)
    case.front_end()
    case.wait_idle()
    case.op(OP_CREDIT, x32=(63 << 8) | CREDIT_FAST)
    case.check_counters()


def case_ring(seed):
    case = Case("ring", seed, window_base=0xFF_FFE0_0000)
    rng  = case.rng
    case.op(OP_L2, x32=16)
    case.op(OP_CREDIT, x32=(63 << 8) | CREDIT_FAST)

    # reset values, masked bits, unused addresses
    for address in (0x00, 0x01, 0x02, 0x03, 0x10, 0x11, 0x12, 0x13, 0x14, 0x15, 0x16, 0x80, 0xFF):
        case.ring_read(address)
    case.ring_write(0x00, 0xFFFF_FFFF)
    case.ring_read(0x00)
    case.ring_write(0x01, 0xA5)
    case.ring_read(0x01)
    case.ring_write(0x40, 0x1234_5678)
    case.ring_read(0x40)
    case.ring_write(0x12, 0x0BAD_F00D)
    case.ring_read(0x12)

    # bucket base near the top of the 40-bit space: buckets wrap past zero
    case.ring_write(0x01, 0xFF)
    case.ring_write(0x00, 0xFFF0_0000)

    # a bucket of 12 draws in the last line of the 40-bit space: two single beats
    case.next_free = 0x1F_F000
    case.tile([case.draw({g: rng.randint(0, 4) for g in rng.sample(range(sdg.GROUPS), 2)})
               for _ in range(12)], page_offset=0xFC0)
    case.next_free = max(case.next_free, 0x20_0000 - 0x400)

    def draws(count):
        return [case.draw({g: rng.randint(0, 16)
                           for g in sorted(rng.sample(range(sdg.GROUPS), rng.randint(1, 6)))})
                for _ in range(count)]

    # forwarding, pass-through and busy replies while tiles stream
    case.tile(draws(12))
    for hop in range(1, 16):
        case.ring_raw(ring_word(rng.randrange(256), rng.getrandbits(32),
                                write=bool(hop & 1), hop=hop))
    for n in range(6):
        case.ring_raw(ring_word(rng.randrange(256), rng.getrandbits(32), write=bool(n & 1),
                                hop=rng.randrange(16), reply=True, busy=bool(n & 2)))
    case.ring_read(0x02, wait=False)
    case.ring_read(0x00, wait=False)
    case.ring_raw(ring_word(0x01, 0xDEAD_BEEF, hop=2))
    case.op(OP_WAIT_RING)

    # the reply waits for an empty slot behind passing words
    case.ring_read(0x01, wait=False)
    for n in range(24):
        case.ring_raw(ring_word(rng.randrange(256), rng.getrandbits(32), hop=1 + n % 15,
                                reply=bool(n & 1)))
    case.op(OP_WAIT_RING)

    # a write then a read to this node: the read is returned busy
    case.ring_write(0x40, 0x5555_AAAA, wait=False)
    case.ring_read(0x00, wait=False)
    case.op(OP_WAIT_RING)
    case.ring_read(0x11, check=False)
    case.ring_read(0x01)
    case.ring_raw(ring_word(0x10, reply=True, busy=True))
    case.ring_read(0x13, check=False, wait=False)
    case.op(OP_WAIT_RING)
    case.wait_idle()

    # a request sent before the reply to the one ahead is busy, with bit 46 set and
    # every other field kept, and the driver repeats it until it is performed
    case.ring_read(0x01, wait=False)
    case.ring_read(0x02, wait=False, busy=True)
    case.op(OP_WAIT_RING)
    case.ring_write(0x40, 0x0F0F_0F0F, wait=False)
    case.ring_write(sdg.REG_BASE_LO, 0x0000_3FC0, wait=False, busy=True)
    case.ring_read(sdg.REG_BASE_LO, wait=False, busy=True)
    case.ring_raw(ring_word(0x33, 0x1234, hop=3))
    case.ring_read(0x10, wait=False, busy=True)
    case.op(OP_WAIT_RING)
    case.ring_write(sdg.REG_BASE_LO, 0xFFF0_0000)
    case.ring_read(sdg.REG_BASE_LO)

    # bit 46 set in a request is ignored: forwarded unchanged, or performed with a
    # reply whose bit 46 is 0
    case.ring_raw(ring_word(0x21, 0x5A5A_0000, write=True, hop=2, busy=True))
    case.ring_raw(ring_word(0x22, 0, hop=9, busy=True))
    case.op(OP_RING, RING_WAIT | RING_CHECK, a64=ring_word(0x40, 0x0000_7777, write=True, busy=True),
            b64=0x0000_7777)
    case.op(OP_RING, RING_WAIT | RING_CHECK, a64=ring_word(sdg.REG_BASE_HI, busy=True),
            b64=case.block.register_read(sdg.REG_BASE_HI))
    case.op(OP_RING, RING_CHECK, a64=ring_word(sdg.REG_BASE_LO, busy=True),
            b64=case.block.register_read(sdg.REG_BASE_LO))
    case.op(OP_RING, RING_CHECK | RING_BUSY, a64=ring_word(sdg.REG_ENABLE, busy=True),
            b64=case.block.register_read(sdg.REG_ENABLE))
    case.op(OP_WAIT_RING)

    # slice enables changed between tiles
    for mask in (0x5A, 0xFF, 0x00, 0xFF, 0x81, 0x7E, 0xFF):
        case.ring_write(sdg.REG_ENABLE, mask)
        case.ring_read(sdg.REG_ENABLE)
        case.tile(draws(4))
        case.wait_idle()

    # bucket base in the window's first half
    case.ring_write(0x01, 0x00)
    case.ring_write(0x00, 0x0000_0040)
    case.next_free = max(case.next_free, 0x30_0000)
    case.tile(draws(5))
    case.wait_idle()
    case.check_counters()

    # REGISTERS read while four lanes leave each cycle: the value read must be the
    # counter of one edge before the acknowledge crossed, not a later one
    heavy = sorted(rng.sample(range(sdg.GROUPS), 32))
    case.tile([case.draw(full(heavy)) for _ in range(4)])
    case.op(OP_WAIT, x32=80)
    for _ in range(10):
        case.op(OP_RING, RING_TIMED | RING_WAIT, a64=ring_word(sdg.REG_REGISTERS))
        case.op(OP_WAIT, x32=rng.randint(1, 12))
    case.wait_idle()
    case.check_counters()

    bucket_base_writes(case)
    enable_writes_in_tile(case)
    return case


def bucket_base_writes(case):
    """A bucket base write while a second tile waits to start its bucket read.

    The second tile takes the base as it stands when its first bucket burst is
    presented. Its bucket lies at the new base only, and the old base would
    address a line outside the L2 window.
    """
    rng = case.rng

    def one_group_draws(count):
        return [case.draw({rng.randrange(sdg.GROUPS): rng.randint(1, 16)}) for _ in range(count)]

    # held in the walker: the first tile's 40 entries fill the bucket queue
    # and L2 replies take 200 cycles. The walker takes the second descriptor
    # with the first tile's last bucket burst, about 815 cycles in, and a row
    # frees for the second bucket about 200 cycles later. The write lands
    # between the two.
    case.ring_write(sdg.REG_BASE_HI, 0x00)
    case.ring_write(sdg.REG_BASE_LO, 0x0000_0040)
    case.op(OP_L2, x32=200)
    case.tile(one_group_draws(40))
    case.tile(one_group_draws(1), waiting=True)
    case.op(OP_WAIT, x32=900)
    case.ring_write(sdg.REG_BASE_LO, 0x0100_0040)
    case.start_waiting()
    case.wait_idle()

    # held in the AR queue: arready stays low while the first tile's bucket
    # burst is presented, so the second tile's cannot be
    case.ring_write(sdg.REG_BASE_HI, 0x91)
    case.op(OP_L2, x32=(100 << 24) | 16)
    case.tile(one_group_draws(2))
    case.tile(one_group_draws(1), waiting=True)
    case.op(OP_WAIT, x32=40)
    case.ring_write(sdg.REG_BASE_HI, 0xB9)
    case.op(OP_L2, x32=16)
    case.start_waiting()
    case.wait_idle()
    case.check_counters()


def enable_writes_in_tile(case):
    """SLICE_ENABLE written while a tile of 40 draws streams, far from its ends.

    Every draw visits two groups of the slice whose enable changes, with fewer
    than 16 changes each, so the lanes of each draw show the enables that it
    had. The tile in flight keeps the old enables. The tile behind, taken before
    the write or after it, uses the new ones.

    The 40 record reads take about 460 cycles at 13 beats a draw, and the wait
    before the write starts at the first group beat. The write reaches the core
    about 230 cycles from either end of them, far more than ring timing can
    move it.
    """
    rng    = case.rng
    target = 5
    local  = slice_groups(target, 3, rng)
    other  = sorted(rng.sample([g for g in range(sdg.GROUPS) if g % sdg.SLICES != target], 12))

    def draws(count):
        entries = []
        for _ in range(count):
            chosen = {g: rng.randint(0, 8) for g in rng.sample(local, 2)}
            chosen.update({g: rng.randint(0, 4) for g in rng.sample(other, 10)})
            entries.append(case.draw(chosen))
        return entries

    # every group visited once
    case.op(OP_L2, x32=16)
    case.tile([case.draw(full(local + other))])
    case.wait_idle()

    # disabled in mid-tile, the next tile taken before the write
    case.tile(draws(40))
    case.later_tile()
    case.op(OP_WAIT_GROUP, x32=200)
    case.ring_write(sdg.REG_ENABLE, 0xFF & ~(1 << target), in_tile=True)
    case.fill_tile(draws(12))
    case.wait_idle()

    # enabled again, the next tile sent after the write
    case.tile(draws(40))
    case.op(OP_WAIT_GROUP, x32=200)
    case.ring_write(sdg.REG_ENABLE, 0xFF, in_tile=True)
    case.tile(draws(12))
    case.wait_idle()
    case.check_counters()


def traffic(case, tiles, draws_per_tile, groups_per_draw=(4, 16)):
    """Tiles over a pool of 48 groups with few changes per group."""
    rng = case.rng
    if not hasattr(case, "pool"):
        case.pool = rng.sample(range(sdg.GROUPS), 48)
    for _ in range(tiles):
        entries = []
        for _ in range(draws_per_tile):
            chosen = sorted(rng.sample(case.pool, rng.randint(*groups_per_draw)))
            entries.append(case.draw({g: rng.randint(0, 6) for g in chosen}))
        case.tile(entries)


def case_core_reset(seed):
    case = Case("core_reset", seed)
    case.op(OP_L2, x32=(0 << 24) | (10 << 16) | 20)
    case.op(OP_CREDIT, x32=(63 << 8) | CREDIT_FAST)

    # mid-traffic core reset at a random point; a tile waits at its end
    case.ring_write(sdg.REG_ENABLE, 0x7F)
    traffic(case, 3, 6, groups_per_draw=(8, 24))
    case.op(OP_CORE_RESET, RESET_RANDOM | RESET_RING_REQ, x32=(16 << 16) | 150,
            a64=ring_word(sdg.REG_ENABLE), b64=0xFF)
    case.core_reset_model()
    traffic(case, 2, 4)
    case.wait_idle()
    case.op(OP_WAIT_RING)
    case.check_counters()

    # a ring write issued during a core reset is performed once it ends
    case.ring_write(sdg.REG_ENABLE, 0x7F)
    traffic(case, 3, 6, groups_per_draw=(8, 24))
    case.op(OP_CORE_RESET, RESET_RANDOM | RESET_RING_REQ, x32=(16 << 16) | 400,
            a64=ring_word(sdg.REG_BASE_LO, 0x0000_2000, write=True), b64=0x0000_2000)
    case.core_reset_model()
    case.op(OP_WAIT_RING)
    case.block.register_write(sdg.REG_BASE_LO, 0x0000_2000)
    case.ring_read(sdg.REG_BASE_LO)
    traffic(case, 2, 4)
    case.wait_idle()
    case.check_counters()

    # core reset in each cycle of a ring-to-core transfer, reads and writes
    value = 0x1234_5640
    for delay in range(0, 40):
        case.ring_write(sdg.REG_BASE_LO, value)
        if delay % 2:
            case.op(OP_RING, RING_CHECK | RING_INJECTED,
                    a64=ring_word(sdg.REG_BASE_LO, value ^ 0x100, write=True), b64=value ^ 0x100)
        else:
            case.op(OP_RING, RING_CHECK | RING_EITHER | RING_INJECTED | RING_BEFORE,
                    a64=ring_word(sdg.REG_BASE_LO), b64=value)
        case.op(OP_CORE_RESET, 0, x32=(16 << 16) | delay)
        case.core_reset_model()
        case.op(OP_WAIT_RING)
        if delay % 2:
            case.op(OP_RING, RING_WAIT | RING_CHECK | RING_EITHER,
                    a64=ring_word(sdg.REG_BASE_LO), b64=value ^ 0x100)
            case.ring_write(sdg.REG_BASE_LO, 0)

    # reads performed before a core reset whose reply is loaded during it, the reset
    # starting in each core cycle of the transfer
    reset_values = sdg.Block(sdg.Memory())
    for delay in range(0, 24):
        for address in (sdg.REG_ENABLE, sdg.REG_GROUPS):
            case.ring_write(sdg.REG_ENABLE, 0xC5)
            if address == sdg.REG_GROUPS:
                traffic(case, 1, 2, groups_per_draw=(4, 8))
                case.wait_idle()
            before = case.block.register_read(address)
            after  = reset_values.register_read(address)
            case.op(OP_RING, RING_CHECK | RING_EITHER | RING_INJECTED | RING_BEFORE,
                    a64=ring_word(address), b64=(after << 32) | before)
            case.op(OP_CORE_RESET, 0, x32=(16 << 16) | delay)
            case.core_reset_model()
            case.op(OP_WAIT_RING)

    # traffic from a clean state
    traffic(case, 2, 6)
    case.wait_idle()
    case.check_counters()

    # the first group of each slice after a reset has the index and the data of the
    # last group before it, and is still sent whole
    for _ in range(3):
        index  = case.rng.randrange(64)
        groups = [8 * index + s for s in range(sdg.SLICES)]
        words  = [case.random_word() for _ in range(16)]
        case.tile([case.record([(g, list(words)) for g in groups])])
        case.wait_idle()
        case.op(OP_CORE_RESET, 0, x32=(16 << 16) | 0)
        case.core_reset_model()
        case.tile([case.record([(g, list(words)) for g in groups])])
        case.tile([case.record([(g, list(words)) for g in groups])])
        case.wait_idle()
    case.check_counters()
    return case


def case_ring_reset(seed):
    case = Case("ring_reset", seed)
    case.op(OP_L2, x32=20)
    case.op(OP_CREDIT, x32=(63 << 8) | CREDIT_FAST)
    value = 0x0765_4300
    case.ring_write(sdg.REG_BASE_HI, 0x00)
    case.ring_write(sdg.REG_BASE_LO, value)

    # ring resets while tiles stream, in each ring cycle of a transfer
    traffic(case, 2, 4, groups_per_draw=(16, 32))
    for delay in range(0, 14):
        traffic(case, 1, 4, groups_per_draw=(16, 32))
        if delay % 2:
            case.op(OP_RING, RING_CHECK | RING_INJECTED,
                    a64=ring_word(sdg.REG_BASE_LO, value, write=True), b64=value)
        else:
            case.op(OP_RING, RING_CHECK | RING_INJECTED,
                    a64=ring_word(sdg.REG_BASE_LO), b64=value)
        case.op(OP_RING_RESET, 0, x32=(8 << 16) | delay)
        case.ring_read(sdg.REG_ENABLE)
    case.wait_idle()

    # a ring reset at a random point, then more traffic
    traffic(case, 1, 6)
    case.op(OP_RING_RESET, RESET_RANDOM, x32=(8 << 16) | 200)
    case.ring_read(sdg.REG_BASE_LO)
    case.wait_idle()
    case.check_counters()
    return case


def case_both_resets(seed):
    case = Case("both_resets", seed)
    case.op(OP_L2, x32=(0 << 24) | (10 << 16) | 20)
    case.op(OP_CREDIT, x32=(63 << 8) | CREDIT_FAST)
    for flags in (0, RESET_SAME_END, 0):
        case.ring_write(sdg.REG_BASE_LO, 0x40)
        case.ring_write(sdg.REG_ENABLE, 0x3C)
        traffic(case, 3, 5, groups_per_draw=(8, 24))
        case.ring_read(sdg.REG_ENABLE, wait=False, check=False)
        case.op(OP_BOTH_RESET, flags | RESET_RANDOM, x32=(8 << 16) | 16, a64=250)
        case.core_reset_model()
        case.ring_read(sdg.REG_ENABLE, wait=False)
        traffic(case, 2, 4)
        case.wait_idle()
        case.check_counters()
    return case


def case_mixed(seed):
    case = Case("mixed", seed)
    rng  = case.rng
    case.op(OP_L2, x32=(20 << 24) | (20 << 16) | 30)
    case.op(OP_CREDIT, x32=(10 << 16) | (32 << 8) | CREDIT_BURST)
    case.op(OP_TILE_GAP, x32=8)
    pool = sorted(rng.sample(range(sdg.GROUPS), 96))
    case.tile([case.draw(full(pool[:48])), case.draw(full(pool[48:]))])

    # random tiles: draw sizes, changes, errors and repeated groups mixed
    previous = None
    for tile in range(16):
        entries = []
        for _ in range(rng.randint(1, 14)):
            chosen = sorted(rng.sample(pool, rng.randint(0, 24)))
            if previous is not None and rng.random() < 0.3:
                chosen = sorted(set(chosen) | {previous})
            groups = {g: rng.choice((0, 1, 2, 4, 8, 16)) for g in chosen}
            kind   = rng.random()
            if kind < 0.06 and chosen:
                entry = case.draw(groups, error_beat=rng.randint(0, len(chosen)),
                                  error_resp=rng.choice((2, 3)))
            elif kind < 0.10:
                entry = case.draw(groups, group_count=len(chosen) + rng.choice((-1, 1))
                                  if chosen else 1)
            else:
                entry = case.draw(groups, revert=rng.random() < 0.3)
            entries.append(entry)
            previous = max(chosen) if chosen else None
        case.tile(entries)
    case.wait_idle()
    case.check_counters()
    return case


CASES = {
    "workload":     (case_workload,     1),
    "latency":      (case_latency,      2),
    "same_address": (case_same_address, 3),
    "one_slice":    (case_one_slice,    4),
    "large_tiles":  (case_large_tiles,  5),
    "axi_errors":   (case_axi_errors,   6),
    "credits":      (case_credits,      7),
    "ring":         (case_ring,         8),
    "core_reset":   (case_core_reset,   9),
    "ring_reset":   (case_ring_reset,   10),
    "both_resets":  (case_both_resets,  11),
    "mixed":        (case_mixed,        12),
}


def main():
    parser = argparse.ArgumentParser(description="write the testbench cases")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "cases"))
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    for name in arguments.names or CASES:
        builder, seed = CASES[name]
        builder(seed).write(arguments.out)


if __name__ == "__main__":
    main()
