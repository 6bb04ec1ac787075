# =============================================================================
# test_model.py : checks of the reference model and coefficient table
# =============================================================================

import random
import re
from fractions import Fraction
from pathlib import Path

import numpy as np
import pytest

import gen_carry_edges
import gen_table
from dds_model import (AMPLITUDE, CHANNEL_LATENCY, HOP_LATENCY, LANES,
                       PHASE_MASK, SEGMENTS, DdsChannel, DdsTop, Profile,
                       decode_word, encode_word, evaluate, pack_lanes,
                       read_table, sample, sample_array, unpack_lanes)

TABLE_PATH  = Path(__file__).resolve().parent.parent / "tests" / "cases" / "sine_table.hex"
CARRY_PATH  = Path(__file__).resolve().parent.parent / "tests" / "cases" / "carry_edges.txt"
ERROR_LIMIT = 0.6
CHUNK       = 1 << 21
QUADRANT    = 1 << 46


@pytest.fixture(scope="module")
def table():
    return read_table(TABLE_PATH)

# -----------------------------------------------------------------------------
# Error of the sample function
# -----------------------------------------------------------------------------

def measure_error(table, offsets=None):
    # Every phase with the same PHI[47:23] gives the same sample, and the sine
    # is monotonic between two such prefixes, so the worst error over all 2^48
    # phases is found at the lowest and highest phase of every prefix.
    if offsets is None:
        offsets = np.arange(1 << 23, dtype=np.uint64)
    worst = {}
    for quadrant in range(4):
        for start in range(0, len(offsets), CHUNK):
            low = np.uint64(quadrant * QUADRANT) | (offsets[start:start + CHUNK] << np.uint64(23))
            high = low | np.uint64((1 << 23) - 1)
            cosine, sine = sample_array(low, table)
            angles = [phi.astype(np.float64) * (2 * np.pi / 2.0 ** 48) for phi in (low, high)]
            for name, values, function in (("cos", cosine, np.cos), ("sin", sine, np.sin)):
                error = np.maximum(*(np.abs(values - AMPLITUDE * function(angle))
                                     for angle in angles)).max()
                worst[name, quadrant] = max(worst.get((name, quadrant), 0.0), float(error))
    return worst


def check_error(worst):
    failed = {key: value for key, value in worst.items() if value >= ERROR_LIMIT}
    assert not failed, f"error at or above {ERROR_LIMIT} LSB: {failed}"


def segment_offsets(segment):
    # offsets that read the segment directly and through the mirror
    direct = np.arange(segment << 16, (segment + 1) << 16, dtype=np.uint64)
    return np.concatenate([direct, direct ^ np.uint64((1 << 23) - 1)])


def test_error_whole_circle(table, capsys):
    worst = measure_error(table)
    with capsys.disabled():
        for name in ("sin", "cos"):
            figures = "  ".join(f"Q{q} {worst[name, q]:.4f}" for q in range(4))
            print(f"\n{name} worst error {max(worst[name, q] for q in range(4)):.4f} LSB   {figures}")
    check_error(worst)


def test_error_check_fails_on_bad_table(table):
    bad = list(table)
    c0, c1, c2, c3 = decode_word(bad[40])
    bad[40] = encode_word((c0, c1 + 400, c2, c3))
    worst = measure_error(bad, segment_offsets(40))
    with pytest.raises(AssertionError):
        check_error(worst)


def test_quadrant_edges(table):
    expected = {0: (AMPLITUDE, 0), 1: (0, AMPLITUDE), 2: (-AMPLITUDE, 0), 3: (0, -AMPLITUDE)}
    for quadrant, pair in expected.items():
        assert sample(quadrant * QUADRANT, table) == pair
        for step in (-1, 1, (1 << 23) - 1, 1 << 23):
            phi = (quadrant * QUADRANT + step) & PHASE_MASK
            angle = 2 * np.pi * phi / 2.0 ** 48
            cosine, sine = sample(phi, table)
            assert abs(cosine - AMPLITUDE * np.cos(angle)) < ERROR_LIMIT
            assert abs(sine - AMPLITUDE * np.sin(angle)) < ERROR_LIMIT


def test_scalar_matches_array(table):
    generator = random.Random(7)
    phases = [generator.getrandbits(48) for _ in range(4000)]
    phases += [(q * QUADRANT + d) & PHASE_MASK for q in range(4) for d in (-1, 0, 1)]
    cosine, sine = sample_array(np.array(phases, dtype=np.uint64), table)
    assert [sample(phi, table) for phi in phases] == list(zip(cosine.tolist(), sine.tolist()))

# -----------------------------------------------------------------------------
# Table file
# -----------------------------------------------------------------------------

def test_table_file_format():
    lines = TABLE_PATH.read_text().splitlines()
    comments = [line for line in lines if line.startswith("//")]
    words = [line for line in lines if not line.startswith("//")]
    assert comments and lines[:len(comments)] == comments
    assert any("gen_table.py" in line for line in comments)
    assert len(words) == SEGMENTS
    assert all(re.fullmatch(r"[0-9a-f]{16}", word) for word in words)


def test_table_is_current(table):
    words, _, _ = gen_table.build_table()
    assert words == table


def test_fields_fail_loudly():
    for coefficients in ((1 << 19, 0, 0, 0), (0, 1 << 20, 0, 0), (0, 0, -(1 << 13) - 1, 0),
                         (0, 0, 0, 1 << 9), (-1, 0, 0, 0)):
        with pytest.raises(ValueError):
            encode_word(coefficients)
    assert decode_word(encode_word((5, -6, -7, -8))) == (5, -6, -7, -8)


def test_profile_word_layout():
    profile = Profile(0x123456789ABC, 0xDEADBEEF, 0x01234567, 0x89AB)
    assert profile.word() == 0x89AB_01234567_DEADBEEF_123456789ABC
    assert Profile.from_word(profile.word()) == profile

# -----------------------------------------------------------------------------
# Partition helpers
# -----------------------------------------------------------------------------

def profile_pins(profile, phase_reset=0):
    return dict(prof_load=1, prof_phase_reset=phase_reset, prof_ftw=profile.ftw,
                prof_num=profile.num, prof_mod=profile.mod, prof_pow=profile.pow)


def lane_offsets(profile, lanes=LANES):
    return [(k * profile.ftw + (profile.pow << 32)) & PHASE_MASK for k in range(lanes)]


def expected_bus(phases, table):
    return pack_lanes([sample(phi, table) for phi in phases])


def wrapped(value):
    value %= 1 << 48
    return value - (1 << 48) if value >= 1 << 47 else value

# -----------------------------------------------------------------------------
# Fraction
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("numerator, modulus", [
    (2_999_999_999, 3_000_000_000), (1, 3), (123_456_789, 987_654_321), (0, 5)])
def test_fraction_follows_exact_phase(table, numerator, modulus):
    profile = Profile(0x0123456789AB, numerator, modulus, 0)
    channel = DdsChannel(table)
    channel.cycle(ctl_run=1, **profile_pins(profile, phase_reset=1))
    channel.cycle(ctl_run=1)
    assert channel.phase == 0 and channel.residue == 0

    step = (LANES * profile.ftw) + Fraction(LANES * numerator, modulus)
    joined = 2 * Fraction(LANES * numerator, modulus)
    worst = 0
    for update in range(1, 20001):
        channel.cycle(ctl_run=1)
        assert channel.residue < modulus
        shortfall = wrapped(step * update - channel.phase - Fraction(channel.residue, modulus))
        assert 0 <= shortfall < 2 * LANES
        if update >= 2:
            assert shortfall == joined
        worst = max(worst, shortfall + Fraction(channel.residue, modulus))
    assert worst < 2 * LANES + 1


def test_residue_below_modulus_across_hop(table):
    top = DdsTop(table)
    large = Profile(0x0000_1234_5678, 2_999_999_999, 3_000_000_000, 0x0100)
    small = Profile(0x0000_0876_5432, 1, 2, 0x2000)
    for memory in top.profiles:
        memory[1], memory[2] = large, small

    moduli_seen = set()
    quotients_seen = set()
    residue_before = None
    for cycle in range(600):
        hop = {0: dict(hop_strobe=1, hop_profile=1, hop_phase_reset=1),
               300: dict(hop_strobe=1, hop_profile=2)}.get(cycle, {})
        top.cycle(run=0xF, **hop)
        for channel in top.channels:
            if channel.modulus:
                assert channel.residue < channel.modulus
            else:
                assert channel.residue == 0
            moduli_seen.add(channel.modulus)
            quotients_seen.add(channel.quotient)
        channel = top.channels[0]
        if cycle == 300 + 4:
            residue_before = channel.residue
            phase_before = channel.phase
            step = channel.increment + channel.quotient
            remainder = channel.remainder
        if cycle == 300 + 5:
            wrap = 1 if residue_before + remainder >= 3_000_000_000 else 0
            assert channel.phase == (phase_before + step + wrap) & PHASE_MASK
            assert channel.residue == 0 and channel.modulus == 2
    assert residue_before > 2
    assert {3_000_000_000, 2} <= moduli_seen and {7, 4} <= quotients_seen


def test_fraction_error_flag(table):
    good = Profile(0x10_0000_0000, 3, 7, 0)
    bad = Profile(0x10_0000_0000, 7, 7, 0)
    channel = DdsChannel(table)

    flags = [channel.cycle(ctl_run=1, **profile_pins(bad, 1)).sts_fraction_error]
    flags += [channel.cycle(ctl_run=1).sts_fraction_error for _ in range(3)]
    assert flags == [0, 0, 1, 1]
    start = channel.phase
    for update in range(1, 50):
        channel.cycle(ctl_run=1)
        assert channel.phase == (start + update * LANES * bad.ftw) & PHASE_MASK
        assert channel.residue == 0

    channel.cycle(ctl_run=1, **profile_pins(good))
    for _ in range(10):
        assert channel.cycle(ctl_run=1).sts_fraction_error == 1
    channel.cycle(rst_n=0)
    channel.cycle(rst_n=0)
    assert channel.cycle().sts_fraction_error == 0


def test_zero_modulus_disables_fraction(table):
    profile = Profile(0x0F_0000_0001, 5, 0, 0)
    channel = DdsChannel(table)
    channel.cycle(ctl_run=1, **profile_pins(profile, 1))
    channel.cycle(ctl_run=1)
    for update in range(1, 50):
        assert channel.cycle(ctl_run=1).sts_fraction_error == 0
        assert channel.phase == (update * LANES * profile.ftw) & PHASE_MASK
        assert channel.residue == 0

# -----------------------------------------------------------------------------
# Partition pipeline
# -----------------------------------------------------------------------------

def test_phase_reset_lane_offsets(table):
    profile = Profile(0x0321_4567_89AB, 0, 0, 0x1234)
    channel = DdsChannel(table)
    trace = [channel.cycle(ctl_run=1, **profile_pins(profile, 1))]
    trace += [channel.cycle(ctl_run=1) for _ in range(CHANNEL_LATENCY + 4)]
    offsets = lane_offsets(profile)
    assert [output.smp_valid for output in trace] == [0] * CHANNEL_LATENCY + [1] * 5
    for update in range(5):
        phases = [(offset + update * LANES * profile.ftw) & PHASE_MASK for offset in offsets]
        assert trace[CHANNEL_LATENCY + update].smp_data == expected_bus(phases, table)


def test_bus_bit_order():
    samples = [(lane * 3 - 11, -lane * 5 - 1) for lane in range(LANES)]
    data = pack_lanes(samples)
    for lane, (cosine, sine) in enumerate(samples):
        assert (data >> (32 * lane)) & 0xFFFF == cosine & 0xFFFF
        assert (data >> (32 * lane + 16)) & 0xFFFF == sine & 0xFFFF
    assert unpack_lanes(data) == samples


def test_stop_start_keeps_phase(table):
    profile = Profile(0x0777_0000_1111, 0, 0, 0x0040)
    channel = DdsChannel(table)
    channel.cycle(**profile_pins(profile, 1))
    run = [1] * 40 + [0] * 25 + [1] * 3 + [0] * 1 + [1] * 30
    trace = [channel.cycle(ctl_run=bit) for bit in run]

    valid = [output.smp_valid for output in trace]
    assert valid[CHANNEL_LATENCY:] == run[:-CHANNEL_LATENCY]
    stream = [output.smp_data for output in trace if output.smp_valid]
    offsets = lane_offsets(profile)
    for update, data in enumerate(stream):
        phases = [(offset + update * LANES * profile.ftw) & PHASE_MASK for offset in offsets]
        assert data == expected_bus(phases, table)
    assert all(output.smp_data == 0 for output in trace if not output.smp_valid)
    assert len(stream) == sum(run[:-CHANNEL_LATENCY])


def test_stop_holds_residue(table):
    profile = Profile(0x0000_0100_0000, 5, 7, 0)
    channel = DdsChannel(table)
    channel.cycle(ctl_run=1, **profile_pins(profile, 1))
    for _ in range(20):
        channel.cycle(ctl_run=1)
    channel.cycle(ctl_run=0)
    channel.cycle(ctl_run=0)
    held = (channel.phase, channel.residue)
    for _ in range(30):
        channel.cycle(ctl_run=0)
        assert (channel.phase, channel.residue) == held


def test_coefficient_write_timing(table):
    # PHI = 2^44 reads segment 32 at X = 0 for the sine, in every lane.
    profile = Profile(0, 0, 0, 0x1000)
    channel = DdsChannel(table)
    channel.cycle(ctl_run=1, **profile_pins(profile, 1))
    for _ in range(20):
        channel.cycle(ctl_run=1)
    new_word = encode_word((1000 << 4, 0, 0, 0))
    trace = [channel.cycle(ctl_run=1, coef_we=1, coef_addr=32, coef_data=new_word)]
    trace += [channel.cycle(ctl_run=1) for _ in range(14)]
    sines = [unpack_lanes(output.smp_data)[0][1] for output in trace]
    old = sample(1 << 44, table)[1]
    assert sines[:11] == [old] * 11 and sines[11:] == [1000] * 4
    assert channel.table[32] == new_word


def test_reset_clears_state(table):
    profile = Profile(0x0123_0000_0000, 1, 3, 0x0100)
    channel = DdsChannel(table)
    channel.cycle(ctl_run=1, **profile_pins(profile, 1))
    for _ in range(30):
        channel.cycle(ctl_run=1)
    trace = [channel.cycle(rst_n=0, ctl_run=1), channel.cycle(rst_n=0, ctl_run=1)]
    trace += [channel.cycle() for _ in range(3)]
    assert trace[0].smp_valid == 1
    assert all(output.smp_data == 0 and output.smp_valid == 0 for output in trace[2:])
    assert (channel.phase, channel.residue, channel.increment, channel.running) == (0, 0, 0, 0)
    assert channel.table == table

# -----------------------------------------------------------------------------
# Top level hop path
# -----------------------------------------------------------------------------

def hop_profiles():
    generator = random.Random(11)
    memories = []
    for _ in range(4):
        memories.append({index: Profile(generator.getrandbits(40), 0, 0, generator.getrandbits(16))
                         for index in (3, 7)})
    return memories


def expected_lanes(profile, update):
    return [(offset + update * LANES * profile.ftw) & PHASE_MASK for offset in lane_offsets(profile)]


def test_hop_latency_every_lane(table):
    top = DdsTop(table)
    memories = hop_profiles()
    for memory, profiles in zip(top.profiles, memories):
        for index, profile in profiles.items():
            memory[index] = profile

    hops = {0: 3, 40: 7}
    trace = [top.cycle(run=0xF, **(dict(hop_strobe=1, hop_profile=hops[cycle], hop_phase_reset=1)
                                   if cycle in hops else {}))
             for cycle in range(80)]

    acks = [cycle for cycle, output in enumerate(trace) if output.hop_ack]
    assert acks == [cycle + HOP_LATENCY for cycle in hops]
    assert [cycle for cycle, _ in top.accepted] == list(hops)
    for cycle in range(HOP_LATENCY, 80):
        hop = max(start for start in hops if start + HOP_LATENCY <= cycle)
        for number, profiles in enumerate(memories):
            profile = profiles[hops[hop]]
            phases = expected_lanes(profile, cycle - hop - HOP_LATENCY)
            assert trace[cycle].mix_valid[number] == 1
            assert trace[cycle].mix_data[number] == expected_bus(phases, table), (cycle, number)
    for number in range(4):
        assert trace[HOP_LATENCY - 1].mix_data[number] == expected_bus([0] * LANES, table)


def test_hop_without_phase_reset(table):
    top = DdsTop(table)
    first = Profile(0x0000_0050_0000, 0, 0, 0)
    second = Profile(0x0000_0003_0000, 0, 0, 0x4000)
    for memory in top.profiles:
        memory[1], memory[2] = first, second
    trace = [top.cycle(run=0xF, **({0: dict(hop_strobe=1, hop_profile=1, hop_phase_reset=1),
                                    30: dict(hop_strobe=1, hop_profile=2)}.get(cycle, {})))
             for cycle in range(60)]

    # The load edge still advances by the old increment.
    last = 30 + HOP_LATENCY - 1 - HOP_LATENCY
    phase = (last + 1) * LANES * first.ftw
    for update in range(10):
        phases = [(phase + update * LANES * second.ftw + offset) & PHASE_MASK
                  for offset in lane_offsets(second)]
        assert trace[30 + HOP_LATENCY + update].mix_data[0] == expected_bus(phases, table)
    assert trace[30 + HOP_LATENCY - 1].mix_data[0] == expected_bus(expected_lanes(first, last), table)


def test_hop_while_stopped(table):
    top = DdsTop(table)
    profile = Profile(0x0000_1111_0000, 0, 0, 0x0800)
    for memory in top.profiles:
        memory[5] = profile
    run = [0] * 30 + [1] * 20
    trace = [top.cycle(run=0xF * bit, **(dict(hop_strobe=1, hop_profile=5, hop_phase_reset=1)
                                         if cycle == 2 else {}))
             for cycle, bit in enumerate(run)]
    assert [cycle for cycle, output in enumerate(trace) if output.hop_ack] == [2 + HOP_LATENCY]
    first_valid = 30 + CHANNEL_LATENCY + 1
    for cycle, output in enumerate(trace):
        assert output.mix_valid == [int(cycle >= first_valid)] * 4
        if cycle < first_valid:
            assert output.mix_data == [0] * 4
    assert trace[first_valid].mix_data[2] == expected_bus(lane_offsets(profile), table)


def test_hop_overrun_and_loads(table):
    top = DdsTop(table)
    strobes = {0, 1, 2, 3, 5, 6, 10}
    trace = [top.cycle(hop_strobe=int(cycle in strobes), hop_profile=cycle) for cycle in range(40)]
    accepted = [0, 2, 5, 10]
    assert [cycle for cycle, _ in top.accepted] == accepted
    assert [cycle for cycle, output in enumerate(trace) if output.hop_ack] == \
        [cycle + HOP_LATENCY for cycle in accepted]
    assert [output.hop_overrun for output in trace[:4]] == [0, 0, 0, 1]
    assert trace[-1].hop_overrun == 1
    loads = sorted({(cycle, number) for cycle, number, _, _ in top.loads})
    assert loads == [(cycle + 4, number) for cycle in accepted for number in range(4)]


def test_profile_write_waits_for_hop_read(table):
    top = DdsTop(table)
    old = Profile(0x1000, 0, 0, 0)
    new = Profile(0x2000, 0, 0, 0)
    for memory in top.profiles:
        memory[9] = old
    top.cycle(hop_strobe=1, hop_profile=9)
    top.cycle()
    top.cycle()
    top.write_profile(1, 9, new)
    top.cycle()
    assert top.profiles[1][9] == old
    top.cycle()
    assert top.profiles[1][9] == new
    top.cycle(hop_strobe=1, hop_profile=9)
    for _ in range(6):
        top.cycle()
    assert [profile for _, number, profile, _ in top.loads if number == 1] == [old, new]

# -----------------------------------------------------------------------------
# Carry edge cases
# -----------------------------------------------------------------------------

def carry_cases():
    lines = [line.split() for line in CARRY_PATH.read_text().splitlines() if not line.startswith("//")]
    return [(int(x, 16), int(word, 16)) for x, word in lines]


def test_tree_model_matches_evaluation():
    generator = random.Random(3)
    pairs = [(generator.getrandbits(16), generator.getrandbits(64)) for _ in range(3000)]
    for x, word in pairs + carry_cases():
        assert gen_carry_edges.tree_magnitude(word, x) == evaluate(decode_word(word), x)


def test_carry_edges_file_format():
    lines = CARRY_PATH.read_text().splitlines()
    comments = [line for line in lines if line.startswith("//")]
    assert comments and lines[:len(comments)] == comments
    assert any("gen_carry_edges.py" in line for line in comments)
    assert all(re.fullmatch(r"[0-9a-f]{4} [0-9a-f]{16}", line) for line in lines[len(comments):])


def test_carry_edges_are_current():
    cases, _ = gen_carry_edges.build_cases()
    assert cases == carry_cases()


def test_every_pair_carry_into_value_tree_counts():
    # Below column 23 the value tree's C0 row is zero, so a carry there comes
    # from the two bits of the S2 * X pair alone.
    key = ("value_tree", 0, 0, 2)
    cases = carry_cases()
    for column in range(7, 37):
        assert any(gen_carry_edges.tree_magnitude(word, x, drop=(*key, column))
                   != gen_carry_edges.tree_magnitude(word, x) for x, word in cases), column

