# Reference model tests

import filecmp
import math
import os
import random

import pytest

import gen_cases
from hxe_model import (ADDRESS, ATAN24, LANES, OKAY, SLVERR, Engine, Filter, Refinement, Registers,
                       State, Surface, atan_table, fringe_sample, lane_update, pack, refine, refine_detail,
                       registers_for, rotate, scan_pixel, unpack, vector, FIELDS)

CASES = os.path.join(os.path.dirname(__file__), "..", "tests", "cases")


# CORDIC

def test_atan_constants_match_formula():
    assert len(ATAN24) == 24
    for i, angle in enumerate(ATAN24):
        assert angle == round(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 24), i
    assert atan_table(16)[:3] == [8192, 4836, 2555]


def test_rotation_within_11_lsb_of_math():
    worst = 0.0
    for phase in range(65536):
        cos, sin = rotate(phase)
        angle = 2 * math.pi * phase / 65536
        assert -16384 <= cos <= 16384 and -16384 <= sin <= 16384
        worst = max(worst, abs(cos - 16384 * math.cos(angle)), abs(sin - 16384 * math.sin(angle)))
    print(f"rotation: worst error {worst:.2f} LSB of 16384")
    assert worst <= 11


@pytest.mark.parametrize("bits", [14, 16, 18])
def test_vectoring_within_bound_of_atan2(bits):
    # the bound is 4 LSB of the angle plus 6 / (2 pi r 2^G) turns, from the rounding of x and y
    # after the G = P - 12 guard bits
    rng = random.Random(bits)
    worst = 0.0
    for _ in range(20000):
        radius = math.exp(rng.uniform(math.log(64), math.log(16380)))
        angle = rng.uniform(-math.pi, math.pi)
        i, q = round(radius * math.cos(angle)), round(radius * math.sin(angle))
        error = abs((vector(i, q, bits) / 2 ** bits - math.atan2(q, i) / (2 * math.pi) + 0.5) % 1.0 - 0.5)
        bound = 4 * 2.0 ** -bits + 6 / (2 * math.pi * math.hypot(i, q) * 2 ** (bits - 12))
        worst = max(worst, error / bound)
    print(f"vectoring at {bits} bits: worst error {worst:.2f} of the bound")
    assert worst <= 1.0


def wrap(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def vector_at_rtl_widths(i, q, bits):
    # x and y are 18 + G bits wide and z is P + 1 bits, and every register wraps
    guard, width = bits - 12, bits + 6
    angles = atan_table(bits)
    x, y, z = wrap(i << guard, width), wrap(q << guard, width), 0
    if i < 0:
        x, y = wrap(-x, width), wrap(-y, width)
        z = -(1 << (bits - 1)) if q < 0 else 1 << (bits - 1)
    for step in range(bits):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + angles[step]
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - angles[step]
        x, y, z = wrap(x, width), wrap(y, width), wrap(z, bits + 1)
    return wrap(z, bits)


@pytest.mark.parametrize("bits", [14, 16, 18])
def test_vectoring_matches_the_rtl_widths(bits):
    rng = random.Random(20 + bits)
    corners = [-32768, -32767, -16380, -1, 0, 1, 16380, 32767]
    inputs = [(i, q) for i in corners for q in corners]
    inputs += [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(5000)]
    inputs += [(rng.randint(-40, 40), rng.randint(-40, 40)) for _ in range(2000)]
    for i, q in inputs:
        assert vector(i, q, bits) == vector_at_rtl_widths(i, q, bits), (i, q)


# State word and update

def test_pack_round_trip_and_range_check():
    rng = random.Random(1)
    for _ in range(2000):
        values = []
        for _, _, width, signed in FIELDS:
            low = -(1 << (width - 1)) if signed else 0
            values.append(rng.randint(low, low + (1 << width) - 1))
        state = State(*values)
        assert unpack(pack(state)) == state
    with pytest.raises(OverflowError):
        pack(State(0, 0, 1 << 14, 0, 0, 0, 0, 0))
    with pytest.raises(OverflowError):
        pack(State(0, 0, 0, 0, 0, 0, 0, -(1 << 19) - 1))


def full_scale_inputs(kind, rng):
    if kind == "step":
        return lambda frame: (0 if frame == 0 else 4095, 0)
    if kind == "fringe":
        return lambda frame: (round(2047.5 + 2047.5 * math.cos(math.pi * frame / 2)), frame * 16384)
    return lambda frame: (rng.choice((0, 4095, rng.randrange(4096))), rng.randrange(65536))


@pytest.mark.parametrize("kind", ["step", "fringe", "random"])
def test_update_never_overflows_at_full_scale(kind):
    rng = random.Random(7)
    for a in (1, 2, 7):
        for b in (1, 4, 15):
            for m in (1, 2, 3):
                inputs = full_scale_inputs(kind, rng)
                state, peak_m1 = None, 0
                for frame in range(4096):
                    sample, phase = inputs(frame)
                    cos, sin = rotate(phase & 0xFFFF)
                    state = lane_update(state, sample, frame & 0xFFF, cos, sin, frame == 0, Filter(a, b, m),
                                        clamp=False)
                    pack(state)
                    peak_m1 = max(peak_m1, abs(state.m1))
                print(f"{kind} a={a} b={b} m={m}: final m0 {state.m0}, largest |m1| {peak_m1}")


def test_update_saturates_moments_from_any_state():
    rng = random.Random(3)
    for _ in range(5000):
        state = State(rng.randint(-16380, 16380), rng.randint(-16380, 16380), rng.randint(0, 16380),
                      rng.randrange(4096), rng.randint(-16380, 16380), rng.randint(-16380, 16380),
                      rng.randrange(1 << 18), rng.randint(-(1 << 19) + 1, (1 << 19) - 1))
        cos, sin = rotate(rng.randrange(65536))
        pack(lane_update(state, rng.randrange(4096), rng.randrange(4096), cos, sin, False,
                         Filter(rng.randint(1, 7), rng.randint(1, 15), rng.randint(1, 3))))


# Refinement on known surfaces

def surface_result(surface, registers, seed=5):
    rng = random.Random(seed)
    samples = [fringe_sample(surface, frame, 4, rng) for frame in range(registers.scan_frames)]
    return scan_pixel(samples, registers)[1]


@pytest.mark.parametrize("lowpass", [1, 2])
def test_known_surfaces_resolved(lowpass):
    registers = registers_for(lowpass_shift=lowpass, scan_frames=128)
    rng = random.Random(lowpass)
    for sigma in range(3, 13):
        for _ in range(6):
            z = rng.uniform(30, 98)
            detail = surface_result(Surface(z, sigma, 1800, 2048, 4.0), registers, rng.randrange(1000))
            assert abs(detail.height / 4096 - z) < 0.25, (sigma, z, detail)
            assert detail.quality & 0x1F == 0, (sigma, z, hex(detail.quality))


@pytest.mark.parametrize("setting", [(1, 3), (2, 3)], ids=["a1_m3", "a2_m3"])
def test_lag_keeps_centroid_within_quarter_period(setting):
    lowpass, moment = setting
    registers = registers_for(lowpass_shift=lowpass, moment_shift=moment, scan_frames=128)
    rng = random.Random(99)
    worst = 0.0
    for sigma in range(3, 13):
        for _ in range(8):
            z = rng.uniform(48, 80)
            detail = surface_result(Surface(z, sigma, 1800, 2048, 4.0), registers, rng.randrange(1000))
            worst = max(worst, abs(detail.centroid / 4096 - z) / 4)
    print(f"a={lowpass} m={moment}: worst centroid error {worst:.3f} period")
    assert worst < 0.25


def test_lag_fixes_the_review_case():
    surface = Surface(40.0, 6, 1800, 2048, 0.0)
    without = surface_result(surface, registers_for(lowpass_shift=2, moment_shift=2, lag=0, scan_frames=128))
    with_lag = surface_result(surface, registers_for(lowpass_shift=2, moment_shift=2, scan_frames=128))
    assert abs(without.height / 4096 - 44.0) < 0.25
    assert abs(with_lag.height / 4096 - 40.0) < 0.25


def test_wide_envelope_review_case():
    detail = surface_result(Surface(40.06, 10, 1800, 2048, 0.0), registers_for(scan_frames=96))
    assert abs(detail.height / 4096 - 40.06) < 0.25


def test_negative_height_clamps_and_flags():
    detail = surface_result(Surface(-0.2, 3, 1800, 2048, 0.0), registers_for(scan_frames=48, edge_frames=4))
    assert detail.unclamped < 0 and detail.height == 0
    assert detail.quality & 0x0A == 0x0A


def test_height_above_range_clamps():
    state = State(0, 0, 0, 4095, 5000, 2000, 100, 0)
    cfg = Refinement(period=0x1000, period_recip=0x1000, scan_frames=4096)
    detail = refine_detail(state, False, cfg)
    assert detail.unclamped > (1 << 24) - 1
    assert detail.height == (1 << 24) - 1 and detail.quality & 0x02


# Top: frames and scans

def scan_engine(beats=16, frames=8, timeout=64, continuous=False, drain_cycles=None, aclk_phase=0, **changes):
    engine = Engine(drain_cycles=drain_cycles, aclk_phase=aclk_phase)
    registers = registers_for(beats=beats, scan_frames=frames, timeout=timeout, **changes)
    for name, data in registers.encode().items():
        assert engine.write(ADDRESS[name], data) == OKAY
    engine.write(ADDRESS["control"], 0x1 | (continuous << 1))
    return engine


def pixels(frame, k):
    return [(frame * 37 + k * 11 + lane * 101) % 4096 for lane in range(LANES)]


def send_frame(engine, frame, beats, gap=0, marker=True, markers=()):
    engine.idle(gap)
    for k in range(beats):
        engine.beat((k == 0 and marker) or k in markers, pixels(frame, k))


def test_results_do_not_depend_on_blanking():
    surfaces = gen_cases.surface_grid(random.Random(4), 16, (14, 50), range(3, 13), (1800, 300))
    runs = []
    for blanking in (False, True):
        rng = random.Random(8)
        gaps = random.Random(12)
        engine = scan_engine(frames=64)
        for frame in range(64):
            for k in range(16):
                if blanking:
                    engine.idle(gaps.choice((0, 0, 1, 2, 5, 30)))
                engine.beat(k == 0, gen_cases.samples(surfaces, frame, k, rng))
        engine.finish_drain()
        runs.append(engine.results)
    assert len(runs[0]) == 64 and runs[0][-1][2] and runs[0] == runs[1]


def test_counting_matches_hand_count():
    engine = scan_engine(frames=12)
    send_frame(engine, 0, 16)
    send_frame(engine, 1, 20, gap=2)
    send_frame(engine, 2, 16, markers=(6,))
    send_frame(engine, 4, 16)
    send_frame(engine, 5, 16)
    send_frame(engine, 6, 11, gap=2)
    engine.idle(100)
    for frame in range(7, 12):
        send_frame(engine, frame, 16, gap=1)
    engine.finish_drain()

    # frame 1 has 4 beats past N, frame 2 ends at beat 6, frame 3 starts early and ends short, so frame 4
    # is dropped whole too, and frame 6 is closed by the timeout after 11 beats
    dropped = 4 * 4 + 4 * 10 + 4 * 16 + 4 * 16 + 4 * 5
    assert engine.counters["dropped_pixels"] == dropped
    assert engine.counters["processed_pixels"] == 12 * 64 - dropped + 16
    assert [quality & 1 for _, quality, _ in engine.results] == [1] * 64


def test_dropped_flag_from_shortest_frame():
    engine = scan_engine(frames=6)
    for frame in range(6):
        send_frame(engine, frame, 11 if frame == 3 else 16, gap=1)
        if frame == 3:
            engine.idle(100)
    engine.finish_drain()
    flags = [quality & 1 for _, quality, _ in engine.results]
    assert flags == [0] * (11 * LANES) + [1] * (5 * LANES)
    assert engine.counters["dropped_pixels"] == 4 * 5


class FirstFrameOnly(Engine):
    def end_frame(self):
        super().end_frame()
        self.complete_seen = True


@pytest.mark.parametrize("engine_class", [Engine, FirstFrameOnly])
def test_first_frame_rule_restarts_every_pixel(engine_class):
    rng = random.Random(2)
    strong = gen_cases.surface_grid(rng, 16, (6, 8), (3,), (1900,))
    weak = gen_cases.surface_grid(rng, 16, (14, 18), (3,), (400,))

    def run(engine, surfaces, short):
        for frame in range(24):
            for k in range(7 if short and frame == 0 else 16):
                engine.beat(k == 0, gen_cases.samples(surfaces, frame, k, random.Random(frame)))
            engine.idle(100 if short and frame == 0 else 2)
        engine.finish_drain()
        return engine.results[-64:]

    def arm(engine):
        for name, data in registers_for(beats=16, scan_frames=24, timeout=64, edge_frames=2).encode().items():
            engine.write(ADDRESS[name], data)
        engine.write(ADDRESS["control"], 1)

    # run the short-first-frame scan after a strong scan and alone
    engine = engine_class()
    arm(engine)
    run(engine, strong, False)
    arm(engine)
    second = run(engine, weak, True)
    fresh = Engine()
    arm(fresh)
    alone = run(fresh, weak, True)
    if engine_class is Engine:
        assert second == alone
    else:
        assert second != alone


def test_reset_values_match_the_register_map():
    engine = Engine()
    expected = {"beats": 0x10, "scan_frames": 0x40, "phase0": 0, "phase_step": 0x4000, "filter": 0x342,
                "period": 0x400, "period_recip": 0x4000, "z0": 0, "lag": 0x2B9, "quality": 0x100C0040,
                "timeout": 0x400, "control": 0, "status": 0}
    for name, value in expected.items():
        assert engine.read(ADDRESS[name]) == value, name
    assert Refinement() == Registers().refinement()


def test_timeout_below_16_refused():
    engine = Engine()
    for value in (1, 8, 12, 15):
        assert engine.write(ADDRESS["timeout"], value) == SLVERR
        assert engine.read(ADDRESS["timeout"]) == 1024
    assert engine.read(ADDRESS["status"]) & 0x20
    engine.write(ADDRESS["status"], 0x20)
    assert engine.write(ADDRESS["timeout"], 16) == OKAY and engine.read(ADDRESS["timeout"]) == 16
    assert engine.write(ADDRESS["timeout"], 0) == OKAY and engine.read(ADDRESS["timeout"]) == 0
    assert engine.read(ADDRESS["status"]) == 0


def test_register_refusals():
    engine = Engine()
    for value in (15, 17, 14, 1026, 0):
        assert engine.write(ADDRESS["beats"], value) == SLVERR
    assert engine.read(ADDRESS["beats"]) == 16
    assert engine.read(ADDRESS["status"]) & 0x20
    assert engine.write(ADDRESS["scan_frames"], 4097) == SLVERR
    assert engine.write(ADDRESS["filter"], 0x302) == SLVERR
    assert engine.write(ADDRESS["beats"], 1024) == OKAY
    engine.write(ADDRESS["status"], 0x20)
    assert engine.read(ADDRESS["status"]) == 0
    assert engine.read(ADDRESS["id"]) == 0x48584501


def test_single_mode_ignores_frames_after_the_scan():
    engine = scan_engine(frames=4)
    for frame in range(7):
        send_frame(engine, frame, 16, gap=1)
    assert engine.counters["processed_pixels"] == 4 * 64
    assert engine.counters["dropped_pixels"] == 0
    assert len(engine.results) == 64


def test_pending_arm_waits_for_the_drain():
    engine = scan_engine(frames=4)
    for frame in range(2):
        send_frame(engine, frame, 16)
    engine.write(ADDRESS["control"], 1)
    assert engine.read(ADDRESS["status"]) & 0x4
    for frame in range(2, 5):
        send_frame(engine, frame, 16)
    assert engine.read(ADDRESS["status"]) & 0x8
    engine.finish_drain()
    assert engine.read(ADDRESS["status"]) & 0x7 == 0x1
    for frame in range(4):
        send_frame(engine, frame, 16)
    engine.finish_drain()
    assert len(engine.results) == 128


def test_continuous_mode_drops_frames_during_the_drain():
    engine = scan_engine(frames=4, continuous=True, drain_cycles=200)
    for frame in range(4):
        send_frame(engine, frame, 16, gap=4)
    assert len(engine.results) == 64

    # the next scan starts at once and its first frames fall in the drain
    send_frame(engine, 0, 16, gap=4)
    send_frame(engine, 1, 16, gap=4)
    assert engine.frame == 1 and engine.counters["overrun_frames"] == 2
    engine.idle(200)
    for frame in range(2, 4):
        send_frame(engine, frame, 16, gap=4)
    assert len(engine.results) == 128
    assert engine.counters["dropped_pixels"] == 2 * 64
    assert all(quality & 1 for _, quality, _ in engine.results[64:])


def status(engine):
    return engine.read(ADDRESS["status"]) & 0x7


def test_scan_ending_during_a_drain_is_queued():
    engine = scan_engine(frames=2, continuous=True)
    for frame in range(2):
        send_frame(engine, frame, 16, gap=1)
    first = list(engine.results)
    assert status(engine) == 0x3

    # the next scan ends while the drain is held, and later frames find the engine idle
    for frame in range(6):
        send_frame(engine, frame % 2, 16, gap=1)
    assert status(engine) == 0x2 and engine.frame == 1
    assert engine.counters["overrun_frames"] == 2 and engine.counters["dropped_pixels"] == 2 * 64
    assert engine.results[64:] == [(height, quality | 1, last) for height, quality, last in first]

    engine.lanes_read()
    send_frame(engine, 0, 16)
    assert status(engine) == 0x2 and engine.counters["overrun_frames"] == 2
    engine.finish_drain()
    assert status(engine) == 0 and len(engine.results) == 128


def test_frames_reach_the_lanes_once_the_lanes_are_read():
    engine = scan_engine(frames=2, continuous=True)
    for frame in range(2):
        send_frame(engine, frame, 16, gap=1)
    engine.lanes_read()
    assert status(engine) == 0x3

    # the next scan is processed while the last results of the first are still leaving
    for frame in range(2):
        send_frame(engine, frame, 16, gap=1)
    assert engine.counters["processed_pixels"] == 4 * 64 and engine.counters["overrun_frames"] == 0
    engine.results_sent()
    assert status(engine) == 0x3
    engine.finish_drain()
    assert status(engine) == 0x1
    assert not any(quality & 1 for _, quality, _ in engine.results)


def test_arm_cancels_a_waiting_continuous_scan():
    engine = scan_engine(frames=2, continuous=True)
    for frame in range(2):
        send_frame(engine, frame, 16, gap=1)
    assert status(engine) == 0x3
    engine.write(ADDRESS["control"], 0x3)
    assert status(engine) == 0x6
    engine.write(ADDRESS["scan_frames"], 3)

    # frames before the arm takes effect are lost and not counted in f
    for frame in range(2):
        send_frame(engine, frame, 16, gap=1)
    assert engine.frame == 1 and engine.counters["overrun_frames"] == 2
    assert engine.counters["dropped_pixels"] == 0
    engine.finish_drain()
    assert status(engine) == 0x1 and engine.shadow.scan_frames == 3
    for frame in range(3):
        send_frame(engine, frame, 16, gap=1)
    assert len(engine.results) == 128 and engine.frame == 2


def test_drain_end_never_arms_inside_a_scan():
    engine = scan_engine(frames=4, continuous=True, drain_cycles=200)
    for frame in range(4):
        send_frame(engine, frame, 16, gap=4)
    send_frame(engine, 0, 16, gap=4)
    engine.write(ADDRESS["control"], 0x3)
    engine.write(ADDRESS["scan_frames"], 2)
    assert status(engine) == 0x7

    # the first drain ends in the middle of the second scan, which keeps its shadows
    engine.idle(200)
    assert status(engine) == 0x5 and engine.shadow.scan_frames == 4
    for frame in range(1, 4):
        send_frame(engine, frame, 16, gap=4)
    assert engine.frame == 3 and engine.counters["processed_pixels"] == 7 * 64
    assert status(engine) == 0x6
    engine.idle(200)
    assert status(engine) == 0x1 and engine.shadow.scan_frames == 2
    assert all(quality & 1 for _, quality, _ in engine.results[64:])


# Core reset

@pytest.mark.parametrize("cycles_before, on_aclk_edge, kept", [
    (1, False, False), (1, True, False), (2, True, False), (2, False, True), (3, True, True), (3, False, True),
])
@pytest.mark.parametrize("aclk_phase", [0, 1])
def test_overrun_next_to_a_core_reset(cycles_before, on_aclk_edge, kept, aclk_phase):
    # an arm waits behind the held drain of a one-frame scan, so the next marker sets the overrun
    engine = scan_engine(frames=1, aclk_phase=aclk_phase)
    send_frame(engine, 0, 16)
    engine.write(ADDRESS["control"], 1)
    assert status(engine) == 0x6

    # the marker at an edge that is or is not an aclk edge, then rst_n low at the pins
    if ((engine.cycle + 1) % 2 == aclk_phase) != on_aclk_edge:
        engine.idle()
    engine.beat(True, pixels(1, 0))
    assert engine.read(ADDRESS["status"]) & 0x8 and engine.counters["overrun_frames"] == 1
    engine.idle(cycles_before - 1)
    engine.core_reset(8)
    assert bool(engine.read(ADDRESS["status"]) & 0x8) == kept
    assert status(engine) == 0 and engine.frame == 0
    assert all(count == 0 for count in engine.counters.values())


def test_overrun_already_taken_survives_a_core_reset():
    # the first marker's overrun reaches the register file, the second one's is lost in the reset
    engine = scan_engine(frames=1)
    send_frame(engine, 0, 16)
    engine.write(ADDRESS["control"], 1)
    engine.beat(True, pixels(1, 0))
    engine.idle(4)
    send_frame(engine, 2, 1)
    engine.core_reset()
    assert engine.read(ADDRESS["status"]) == 0x8


def test_overrun_clear_before_its_event_arrives():
    engine = scan_engine(frames=1)
    send_frame(engine, 0, 16)
    engine.write(ADDRESS["control"], 1)
    engine.beat(True, pixels(1, 0))
    engine.write(ADDRESS["status"], 0x8)
    engine.idle(4)
    assert engine.read(ADDRESS["status"]) & 0x8
    engine.write(ADDRESS["status"], 0x8)
    assert not engine.read(ADDRESS["status"]) & 0x8


def test_core_reset_drops_the_results_inside_and_keeps_the_registers():
    engine = scan_engine(frames=2, lowpass_shift=3)
    for frame in range(2):
        send_frame(engine, frame, 16, gap=1)
    assert len(engine.results) == 64 and status(engine) == 0x2
    engine.core_reset(10)
    assert engine.results == [] and status(engine) == 0
    assert engine.shadow == Registers() and engine.registers.lowpass_shift == 3

    # the next arm loads the register file, and the first-frame rule restarts every pixel
    engine.write(ADDRESS["control"], 1)
    for frame in range(2):
        send_frame(engine, frame, 16, gap=1)
    engine.finish_drain()
    fresh = scan_engine(frames=2, lowpass_shift=3)
    for frame in range(2):
        send_frame(fresh, frame, 16, gap=1)
    fresh.finish_drain()
    assert engine.results == fresh.results and engine.counters == fresh.counters


# Testbench cases

def test_cases_match_the_model(tmp_path):
    gen_cases.generate(tmp_path)
    names = sorted(os.listdir(tmp_path))
    assert len(names) == 46
    for name in names:
        assert filecmp.cmp(tmp_path / name, os.path.join(CASES, name), shallow=False), name


def hex_words(name):
    with open(os.path.join(CASES, name)) as handle:
        return [int(line.split()[0], 16) for line in handle if line.strip() and not line.startswith("//")]


def bits(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


def test_vector_files_follow_the_stated_layout():
    lanes = hex_words("lane_update.hex")
    assert 100 <= len(lanes) <= 10000
    for word in lanes:
        assert bits(word, 387, 384) == 0
        filt = Filter(bits(word, 59, 57), bits(word, 63, 60), bits(word, 65, 64))
        old = unpack(bits(word, 255, 128))
        new = lane_update(old, bits(word, 11, 0), bits(word, 23, 12), signed(bits(word, 39, 24), 16),
                          signed(bits(word, 55, 40), 16), bits(word, 56, 56), filt)
        assert pack(new) == bits(word, 383, 256)

    for word in hex_words("rotate.hex"):
        cos, sin = rotate(bits(word, 15, 0))
        assert (cos, sin) == (signed(bits(word, 31, 16), 16), signed(bits(word, 47, 32), 16))

    for word in hex_words("refine.hex"):
        cfg = Refinement(bits(word, 143, 128), bits(word, 159, 144), signed(bits(word, 179, 160), 20),
                         bits(word, 191, 180), bits(word, 207, 192), bits(word, 215, 208), bits(word, 223, 216),
                         bits(word, 236, 224))
        result = refine(unpack(bits(word, 127, 0)), False, cfg)
        assert (result.height, result.quality) == (bits(word, 279, 256), bits(word, 287, 280))


def test_case_files_follow_the_stated_layout():
    config = hex_words("workload_n16_config.hex")
    assert config[-1] == 0xFFFFFFFF and config[0] == ADDRESS["beats"] and config[1] == 16
    results = hex_words("workload_n16_results.hex")
    states = hex_words("workload_n16_state.hex")
    assert len(results) == len(states) == 64 and bits(results[-1], 32, 32) == 1
    registers = registers_for(beats=16, scan_frames=64)
    for word, state in zip(results, states):
        result = refine(unpack(state), False, registers.refinement())
        assert (bits(word, 23, 0), bits(word, 31, 24)) == (result.height, result.quality)
    stimulus = hex_words("frame_errors_early_stimulus.hex")
    assert sum(bits(word, 49, 49) for word in stimulus) == 48
    assert all(bits(word, 55, 51) == 0 and bits(word, 50, 50) for word in stimulus)
