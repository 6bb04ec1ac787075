# =============================================================================
# dds_model.py : bit-exact model of the Dunefield-DDS datapath
# =============================================================================

from collections import deque, namedtuple

import numpy as np

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------

LANES           = 8
CHANNELS        = 4
AMPLITUDE       = 32767
SEGMENTS        = 128
PROFILES        = 256

PHASE_BITS      = 48
PHASE_MASK      = (1 << PHASE_BITS) - 1
OFFSET_MASK     = (1 << 23) - 1

CHANNEL_LATENCY = 13
HOP_LATENCY     = 18

# name, low bit, width, signed, scale
FIELDS = (
    ("C0",  0, 19, False, 1 << 4),
    ("C1", 19, 21, True,  1 << 11),
    ("C2", 40, 14, True,  1 << 11),
    ("C3", 54, 10, True,  1 << 15),
)

# -----------------------------------------------------------------------------
# Coefficient words
# -----------------------------------------------------------------------------

def field_range(width, signed):
    if signed:
        return -(1 << (width - 1)), (1 << (width - 1)) - 1
    return 0, (1 << width) - 1


def encode_word(coefficients):
    word = 0
    for value, (name, low, width, signed, _) in zip(coefficients, FIELDS):
        lowest, highest = field_range(width, signed)
        if not lowest <= value <= highest:
            raise ValueError(f"{name} = {value} leaves its {width}-bit field "
                             f"[{lowest}, {highest}]")
        word |= (value & ((1 << width) - 1)) << low
    return word


def decode_word(word):
    coefficients = []
    for _, low, width, signed, _ in FIELDS:
        value = (word >> low) & ((1 << width) - 1)
        if signed and value >> (width - 1):
            value -= 1 << width
        coefficients.append(value)
    return tuple(coefficients)


def read_table(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                words.append(int(text.replace("_", ""), 16))
    if len(words) != SEGMENTS:
        raise ValueError(f"{path}: {len(words)} words, expected {SEGMENTS}")
    return words

# -----------------------------------------------------------------------------
# Sample function
# -----------------------------------------------------------------------------

def evaluate(coefficients, x):
    c0, c1, c2, c3 = coefficients
    s1 = c2 + ((c3 * (x >> 8)) >> 12)
    s2 = c1 + ((s1 * (x >> 4)) >> 12)
    v = (c0 << 23) + s2 * x
    return min(max((v + (1 << 26)) >> 27, 0), AMPLITUDE)


def quarter_wave(offset, quadrant, coefficients):
    if quadrant & 1:
        offset ^= OFFSET_MASK
    magnitude = evaluate(coefficients[offset >> 16], offset & 0xFFFF)
    return -magnitude if quadrant >= 2 else magnitude


def sample_decoded(phi, coefficients):
    quadrant = (phi >> 46) & 3
    offset = (phi >> 23) & OFFSET_MASK
    cosine = quarter_wave(offset, (quadrant + 1) & 3, coefficients)
    sine = quarter_wave(offset, quadrant, coefficients)
    return cosine, sine


class DecodedTable:

    def __init__(self, table):
        self.table = table

    def __getitem__(self, segment):
        return decode_word(self.table[segment])


def sample(phi, table):
    return sample_decoded(phi & PHASE_MASK, DecodedTable(table))

# -----------------------------------------------------------------------------
# Sample function on arrays
# -----------------------------------------------------------------------------

def decode_table_array(table):
    return np.array([decode_word(int(w)) for w in table], dtype=np.int64)


def evaluate_array(coefficients, x):
    c0, c1, c2, c3 = (coefficients[..., k] for k in range(4))
    s1 = c2 + ((c3 * (x >> 8)) >> 12)
    s2 = c1 + ((s1 * (x >> 4)) >> 12)
    v = (c0 << 23) + s2 * x
    return np.clip((v + (1 << 26)) >> 27, 0, AMPLITUDE)


def quarter_wave_array(offset, quadrant, coefficients):
    offset = np.where(quadrant & 1, offset ^ OFFSET_MASK, offset)
    magnitude = evaluate_array(coefficients[offset >> 16], offset & 0xFFFF)
    return np.where(quadrant >= 2, -magnitude, magnitude)


def sample_array(phi, table):
    coefficients = decode_table_array(table)
    phi = np.asarray(phi, dtype=np.uint64)
    quadrant = ((phi >> np.uint64(46)) & np.uint64(3)).astype(np.int64)
    offset = ((phi >> np.uint64(23)) & np.uint64(OFFSET_MASK)).astype(np.int64)
    cosine = quarter_wave_array(offset, (quadrant + 1) & 3, coefficients)
    sine = quarter_wave_array(offset, quadrant, coefficients)
    return cosine, sine

# -----------------------------------------------------------------------------
# Sample bus
# -----------------------------------------------------------------------------

def pack_lanes(samples):
    data = 0
    for lane, (cosine, sine) in enumerate(samples):
        data |= ((cosine & 0xFFFF) | (sine & 0xFFFF) << 16) << (32 * lane)
    return data


def unpack_lanes(data, lanes=LANES):
    def signed(value):
        return value - 0x10000 if value & 0x8000 else value
    return [(signed((data >> (32 * lane)) & 0xFFFF),
             signed((data >> (32 * lane + 16)) & 0xFFFF)) for lane in range(lanes)]

# -----------------------------------------------------------------------------
# Profiles
# -----------------------------------------------------------------------------

class Profile(namedtuple("Profile", "ftw num mod pow")):
    __slots__ = ()

    def word(self):
        return self.ftw | self.num << 48 | self.mod << 80 | self.pow << 112

    @classmethod
    def from_word(cls, word):
        return cls(word & PHASE_MASK, (word >> 48) & 0xFFFFFFFF,
                   (word >> 80) & 0xFFFFFFFF, (word >> 112) & 0xFFFF)


ZERO_PROFILE = Profile(0, 0, 0, 0)

# -----------------------------------------------------------------------------
# Partition dds_channel
# -----------------------------------------------------------------------------

ChannelInputs = namedtuple(
    "ChannelInputs",
    "rst_n prof_load prof_phase_reset prof_ftw prof_num prof_mod prof_pow "
    "coef_we coef_addr coef_data ctl_run",
    defaults=(1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0))

ChannelOutputs = namedtuple("ChannelOutputs",
                            "smp_data smp_valid sts_fraction_error")

FRACTION_STAGES = 2
SAMPLE_STAGES   = 10


class DdsChannel:

    def __init__(self, table=None, lanes=LANES):
        self.lanes = lanes
        self.table = list(table) if table is not None else [0] * SEGMENTS
        self.coefficients = [decode_word(w) for w in self.table]
        self.inputs = ChannelInputs()
        self.reset_n = 1
        self.coef_write = None
        self.clear()

    def clear(self):
        # accumulator and loaded profile
        self.phase = 0
        self.residue = 0
        self.increment = 0
        self.offsets = [0] * self.lanes
        self.modulus = 0
        self.quotient = 0
        self.remainder = 0
        self.fraction_on = False
        self.fraction_next = None
        self.fraction_delay = 0
        self.running = 0
        self.fraction_error = 0

        # sample pipeline, E2 to E11, then the output registers
        self.stages = [(0, 0)] * SAMPLE_STAGES
        self.out_data = 0
        self.out_valid = 0

    def outputs(self):
        return ChannelOutputs(self.out_data, self.out_valid, self.fraction_error)

    def lane_phases(self):
        return [(self.phase + offset) & PHASE_MASK for offset in self.offsets]

    # Returns the outputs present in the cycle in which the pins are driven,
    # then applies the edge that ends that cycle.
    def cycle(self, **pins):
        present = self.outputs()
        self.edge(ChannelInputs(**pins))
        return present

    # -------------------------------------------------------------------------
    # One rising edge of core_clk
    # -------------------------------------------------------------------------

    def edge(self, pins):
        registered = self.inputs
        pending_write = self.coef_write

        if not self.reset_n:
            self.clear()
        else:
            self.advance_samples()
            self.advance_accumulator(registered)
            self.running = registered.ctl_run

        # Write after the read of this edge, so a read of the written word in
        # the same cycle returns the old word.
        if pending_write is not None:
            address, data = pending_write
            self.table[address] = data
            self.coefficients[address] = decode_word(data)
        self.coef_write = ((registered.coef_addr % SEGMENTS,
                            registered.coef_data & ((1 << 64) - 1))
                           if registered.coef_we else None)

        # input registers
        if not pins.prof_load:
            pins = pins._replace(**{name: getattr(registered, name) for name in
                                    ("prof_phase_reset", "prof_ftw", "prof_num",
                                     "prof_mod", "prof_pow")})
        self.inputs = pins
        self.reset_n = pins.rst_n

    def advance_samples(self):
        stages = self.stages
        output_valid, output_data = stages[-1]
        self.out_valid = output_valid
        self.out_data = output_data if output_valid else 0

        lanes = (self.running, self.lane_phases())
        self.stages = ([lanes, stages[0], stages[1], self.read_coefficients(stages[2])]
                       + stages[3:SAMPLE_STAGES - 1])

    def read_coefficients(self, stage):
        valid, phases = stage
        if not valid:
            return (0, 0)
        samples = [sample_decoded(phi, self.coefficients) for phi in phases]
        return (1, pack_lanes(samples))

    def advance_accumulator(self, registered):
        phase = self.phase
        residue = self.residue
        if self.running:
            total = residue + self.remainder
            wrap = 1 if self.fraction_on and total >= self.modulus else 0
            residue = total - wrap * self.modulus
            phase = (phase + self.increment + self.quotient + wrap) & PHASE_MASK

        if self.fraction_delay:
            self.fraction_delay -= 1
            if not self.fraction_delay:
                self.quotient, self.remainder, self.fraction_on = self.fraction_next

        if registered.prof_load:
            self.load(registered)
            residue = 0
            if registered.prof_phase_reset:
                phase = 0

        self.phase = phase
        self.residue = residue

    def load(self, registered):
        ftw = registered.prof_ftw & PHASE_MASK
        numerator = registered.prof_num & 0xFFFFFFFF
        modulus = registered.prof_mod & 0xFFFFFFFF
        offset = (registered.prof_pow & 0xFFFF) << 32

        self.increment = (self.lanes * ftw) & PHASE_MASK
        self.offsets = [(lane * ftw + offset) & PHASE_MASK
                        for lane in range(self.lanes)]
        self.modulus = modulus

        # The quotient and remainder join two edges after the load, whether or
        # not the channel runs, because the division pipeline is not stalled.
        enabled = modulus != 0 and numerator < modulus
        if enabled:
            quotient, remainder = divmod(self.lanes * numerator, modulus)
        else:
            quotient, remainder = 0, 0
        self.quotient, self.remainder, self.fraction_on = 0, 0, False
        self.fraction_next = (quotient, remainder, enabled)
        self.fraction_delay = FRACTION_STAGES

        if modulus != 0 and numerator >= modulus:
            self.fraction_error = 1

# -----------------------------------------------------------------------------
# Top level: hop path, profile SRAMs and output alignment
# -----------------------------------------------------------------------------

TopOutputs = namedtuple("TopOutputs", "mix_data mix_valid hop_ack hop_overrun")

Hop = namedtuple("Hop", "index phase_reset")

SPINE_STAGES = 2
ACK_STAGES   = HOP_LATENCY - 1


class DdsTop:

    def __init__(self, table=None, channels=CHANNELS, lanes=LANES):
        self.channels = [DdsChannel(table, lanes) for _ in range(channels)]
        self.profiles = [[ZERO_PROFILE] * PROFILES for _ in range(channels)]
        self.count = 0

        self.hop_input = None
        self.hop_taken = False
        self.spine = [None] * SPINE_STAGES
        self.profile_read = None
        self.writes = deque()
        self.ack_line = deque([0] * ACK_STAGES)
        self.overrun = 0
        self.mix_data = [0] * channels
        self.mix_valid = [0] * channels

        # Logs: accepted hops by strobe cycle, and profile loads by the cycle
        # in which they reach the partition pins.
        self.accepted = []
        self.loads = []

    def write_profile(self, channel, index, profile):
        self.writes.append((channel, index, profile))

    def outputs(self):
        return TopOutputs(list(self.mix_data), list(self.mix_valid),
                          self.ack_line[-1], self.overrun)

    # The run word and rst_n are taken at the partition pins. The run crossing,
    # the reset synchronizer and its drain are not modeled, so hop strobes
    # are not blocked during a reset.
    def cycle(self, hop_strobe=0, hop_profile=0, hop_phase_reset=0, run=0,
              rst_n=1):
        present = self.outputs()

        # partitions, with the profile SRAM outputs at their pins
        results = []
        for number, channel in enumerate(self.channels):
            pins = {"rst_n": rst_n, "ctl_run": (run >> number) & 1}
            if self.profile_read is not None:
                profile, phase_reset = self.profile_read[number]
                pins.update(prof_load=1, prof_phase_reset=phase_reset,
                            prof_ftw=profile.ftw, prof_num=profile.num,
                            prof_mod=profile.mod, prof_pow=profile.pow)
                self.loads.append((self.count, number, profile, phase_reset))
            results.append(channel.cycle(**pins))

        # output alignment registers
        self.mix_data = [result.smp_data for result in results]
        self.mix_valid = [result.smp_valid for result in results]

        # profile SRAM port: a hop read has priority, a write takes a free edge
        hop = self.spine[-1]
        if hop is not None:
            self.profile_read = [(memory[hop.index], hop.phase_reset)
                                 for memory in self.profiles]
        else:
            self.profile_read = None
            if self.writes:
                number, index, profile = self.writes.popleft()
                self.profiles[number][index] = profile

        # hop acceptance, at most one in two cycles
        taken = False
        if self.hop_input is not None:
            if self.hop_taken:
                self.overrun = 1
            else:
                taken = True
                self.accepted.append((self.count - 1, self.hop_input))
        self.hop_taken = taken
        self.spine = [self.hop_input if taken else None] + self.spine[:-1]
        self.ack_line.pop()
        self.ack_line.appendleft(1 if taken else 0)

        # hop input registers
        self.hop_input = (Hop(hop_profile & 0xFF, hop_phase_reset)
                          if hop_strobe else None)
        self.count += 1
        return present
