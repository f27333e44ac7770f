# Height extraction engine reference model

import math
import sys
from collections import deque, namedtuple
from dataclasses import dataclass, replace
from functools import lru_cache

LANES = 4
# Refinement precision of the top, set from the first synthesis count
REFINE_BITS = 14
FRAME_MASK = 0xFFF

# CORDIC angles atan(2^-i) in turns * 2^24, as typed into the RTL
ATAN24 = (2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860,
          10430, 5215, 2608, 1304, 652, 326, 163, 81,
          41, 20, 10, 5, 3, 1, 1, 0)

# Rotation start value, 16384 times the inverse CORDIC gain
ROTATION_X0 = 9949


def saturate(value, low, high):
    return max(low, min(high, value))


def atan_table(bits):
    return [(angle + (1 << (23 - bits))) >> (24 - bits) for angle in ATAN24[:bits]]


ATAN16 = atan_table(16)


# State word

State = namedtuple("State", "lp_i lp_q background peak_frame peak_i peak_q m0 m1")

FIELDS = (
    ("lp_i", 0, 16, True),
    ("lp_q", 16, 16, True),
    ("background", 32, 14, False),
    ("peak_frame", 46, 12, False),
    ("peak_i", 58, 16, True),
    ("peak_q", 74, 16, True),
    ("m0", 90, 18, False),
    ("m1", 108, 20, True),
)


def field_fits(value, width, signed):
    if signed:
        return -(1 << (width - 1)) <= value < (1 << (width - 1))
    return 0 <= value < (1 << width)


def pack(state):
    word = 0
    for name, low, width, signed in FIELDS:
        value = getattr(state, name)
        if not field_fits(value, width, signed):
            raise OverflowError(f"{name} = {value} does not fit {width} bits")
        word |= (value & ((1 << width) - 1)) << low
    return word


def unpack(word):
    values = []
    for _, low, width, signed in FIELDS:
        value = (word >> low) & ((1 << width) - 1)
        if signed and value >> (width - 1):
            value -= 1 << width
        values.append(value)
    return State(*values)


# Lane update

Filter = namedtuple("Filter", "lowpass_shift background_shift moment_shift")


def weight_table(moment_shift):
    table = [65536]
    for _ in range(31):
        table.append(table[-1] - (table[-1] >> moment_shift))
    table.append(0)
    return table


WEIGHTS = {m: weight_table(m) for m in (1, 2, 3)}


def envelope(i, q):
    return min(65535, (i * i + q * q) >> 10)


def lane_update(state, sample, frame, cos, sin, first, filt, clamp=True):
    a, b, m = filt

    # restart from the sample on a scan's first frame
    if first:
        background, lp_i, lp_q = sample << 2, 0, 0
    else:
        background, lp_i, lp_q = state.background, state.lp_i, state.lp_q

    # demodulate against the old background
    background_new = background + (((sample << 2) - background) >> b)
    ac = sample - (background >> 2)
    di = (ac * cos) >> 12
    dq = (ac * sin) >> 12

    # low-pass and envelope
    i_new = lp_i + ((di - lp_i) >> a)
    q_new = lp_q + ((dq - lp_q) >> a)
    level = envelope(i_new, q_new)
    moment_input = level >> 3

    # track the peak and the weighted moments around it
    if first:
        peak = (frame, i_new, q_new)
        m0, m1 = moment_input, 0
    else:
        distance = (frame - state.peak_frame) & FRAME_MASK
        weight = WEIGHTS[m][min(distance, 32)]
        if level > envelope(state.peak_i, state.peak_q):
            m0 = ((weight * state.m0) >> 16) + moment_input
            m1 = (weight * (state.m1 - min(distance, 32) * state.m0)) >> 16
            peak = (frame, i_new, q_new)
        else:
            term = (weight * moment_input) >> 16
            m0 = state.m0 + term
            m1 = state.m1 + term * min(distance, 31)
            peak = (state.peak_frame, state.peak_i, state.peak_q)

    if clamp:
        m0 = saturate(m0, 0, (1 << 18) - 1)
        m1 = saturate(m1, -((1 << 19) - 1), (1 << 19) - 1)
    return State(i_new, q_new, background_new, *peak, m0, m1)


# CORDIC

@lru_cache(maxsize=None)
def rotate(phase):
    quadrant = phase >> 14
    z = phase & 0x3FFF
    x, y = ROTATION_X0, 0
    for i in range(16):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN16[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN16[i]
    cos, sin = ((x, y), (-y, x), (-x, -y), (y, -x))[quadrant]
    return saturate(cos, -16384, 16384), saturate(sin, -16384, 16384)


def vector(i, q, bits):
    angles = atan_table(bits)
    half = 1 << (bits - 1)
    x, y, z = i, q, 0

    # fold the left half-plane by a half turn
    if x < 0:
        x, y = -x, -y
        z = -half if q < 0 else half

    # scale up by the guard bits
    guard = bits - 12
    x, y = x << guard, y << guard

    for step in range(bits):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + angles[step]
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - angles[step]
    return ((z + half) % (1 << bits)) - half


# Refinement

@dataclass(frozen=True)
class Refinement:
    period: int = 0x0400
    period_recip: int = 0x4000
    z0: int = 0
    lag: int = 0x2B9
    mod_threshold: int = 64
    edge_frames: int = 12
    order_margin: int = 16
    scan_frames: int = 64


Result = namedtuple("Result", "height quality")
Detail = namedtuple("Detail", "height quality offset theta centroid order unclamped peak_level")


def refine_detail(state, dropped, cfg, bits=REFINE_BITS):
    fraction_bits = bits - 6
    peak_level = envelope(state.peak_i, state.peak_q)

    # centroid offset from the moments
    if state.m0 == 0:
        offset = 0
    else:
        offset = (abs(state.m1) << fraction_bits) // state.m0
        offset = -offset if state.m1 < 0 else offset
    offset = saturate(offset, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)

    # phase at the peak and the fringe order nearest the corrected centroid
    theta = vector(state.peak_i, state.peak_q, bits)
    centroid = (state.peak_frame << 12) + (offset << (12 - fraction_bits)) - (cfg.lag << 4)
    phase_frames = (cfg.period * theta) >> (bits - 4)
    distance = centroid - (cfg.z0 << 4) - phase_frames
    product = distance * cfg.period_recip
    order = (product + (1 << 27)) >> 28
    fraction = (product >> 16) & 0xFFF
    near = abs(fraction - 2048) < (cfg.order_margin << 4)

    # height and quality code
    unclamped = (cfg.z0 << 4) + phase_frames + order * (cfg.period << 4)
    height = saturate(unclamped, 0, (1 << 24) - 1)
    clamped = height != unclamped
    level = min(7, peak_level.bit_length() >> 1)
    low = peak_level < cfg.mod_threshold
    edge = (state.peak_frame < cfg.edge_frames
            or state.peak_frame > cfg.scan_frames - 1 - cfg.edge_frames)
    quality = (level << 5) | (low << 4) | (edge << 3) | (near << 2) | (clamped << 1) | int(dropped)
    return Detail(height, quality, offset, theta, centroid, order, unclamped, peak_level)


def refine(state, dropped, cfg, bits=REFINE_BITS):
    detail = refine_detail(state, dropped, cfg, bits)
    return Result(detail.height, detail.quality)


# Register file

ADDRESS = {
    "id": 0x000, "control": 0x004, "status": 0x008, "beats": 0x00C, "scan_frames": 0x010,
    "phase0": 0x014, "phase_step": 0x018, "filter": 0x01C, "period": 0x020,
    "period_recip": 0x024, "z0": 0x028, "lag": 0x02C, "quality": 0x030, "timeout": 0x034,
    "frame": 0x040, "processed_pixels": 0x044, "dropped_pixels": 0x048,
    "buffer_collisions": 0x04C, "buffer_overflows": 0x050, "overrun_frames": 0x054,
    "results": 0x058,
}
REGISTER_NAME = {offset: name for name, offset in ADDRESS.items()}
ENGINE_ID = 0x48584501
OKAY, SLVERR = 0, 2


@dataclass
class Registers:
    beats: int = 16
    scan_frames: int = 64
    phase0: int = 0
    phase_step: int = 16384
    lowpass_shift: int = 2
    background_shift: int = 4
    moment_shift: int = 3
    period: int = 0x0400
    period_recip: int = 0x4000
    z0: int = 0
    lag: int = 0x2B9
    mod_threshold: int = 64
    edge_frames: int = 12
    order_margin: int = 16
    timeout: int = 1024
    continuous: bool = False

    def encode(self):
        return {
            "beats": self.beats,
            "scan_frames": self.scan_frames,
            "phase0": self.phase0,
            "phase_step": self.phase_step,
            "filter": self.lowpass_shift | (self.background_shift << 4) | (self.moment_shift << 8),
            "period": self.period,
            "period_recip": self.period_recip,
            "z0": self.z0 & 0xFFFFF,
            "lag": self.lag,
            "quality": self.mod_threshold | (self.edge_frames << 16) | (self.order_margin << 24),
            "timeout": self.timeout,
        }

    def refinement(self):
        return Refinement(self.period, self.period_recip, self.z0, self.lag, self.mod_threshold,
                          self.edge_frames, self.order_margin, self.scan_frames)

    def filter(self):
        return Filter(self.lowpass_shift, self.background_shift, self.moment_shift)


# Top: frames, scans and drain

IDLE, ARMED, SCAN = "idle", "armed", "scan"


class Engine:
    # aclk rises at the clk edges whose cycle number has the parity aclk_phase
    def __init__(self, refine_bits=REFINE_BITS, drain_cycles=None, result_cycles=0, aclk_phase=0):
        self.refine_bits = refine_bits
        self.drain_cycles = drain_cycles
        self.result_cycles = result_cycles
        self.aclk_phase = aclk_phase
        self.registers = Registers()
        self.shadow = Registers()
        self.mode = IDLE
        self.pending_arm = False
        self.config_error = False
        self.overrun = False
        self.overrun_recorded = False
        self.overrun_due = []
        self.draining = 0
        self.unsent = 0
        self.unsent_results = deque()
        self.lanes_due = None
        self.results_due = deque()
        self.cycle = 0
        self.store = [dict() for _ in range(LANES)]
        self.counters = dict(processed_pixels=0, dropped_pixels=0, overrun_frames=0, results=0)
        self.results = []
        self.drained = []
        self.frame = 0
        self.frame_open = False
        self.idle_cycles = 0

    # register access
    def write(self, address, data):
        name = REGISTER_NAME.get(address)
        reg = self.registers

        def field(low, width):
            return (data >> low) & ((1 << width) - 1)

        if name == "control":
            if field(2, 1):
                for key in self.counters:
                    self.counters[key] = 0
            reg.continuous = bool(field(1, 1))
            if field(0, 1):
                self.arm()
        elif name == "status":
            if data & 0x08:
                self.overrun_recorded = False
                self.overrun = bool(self.overrun_due)
            if data & 0x20:
                self.config_error = False
        elif name == "beats":
            value = field(0, 11)
            if value % 2 or not 16 <= value <= 1024:
                return self.refuse()
            reg.beats = value
        elif name == "scan_frames":
            value = field(0, 13)
            if not 1 <= value <= 4096:
                return self.refuse()
            reg.scan_frames = value
        elif name in ("phase0", "phase_step", "period", "period_recip"):
            setattr(reg, name, field(0, 16))
        elif name == "timeout":
            value = field(0, 16)
            if 1 <= value <= 15:
                return self.refuse()
            reg.timeout = value
        elif name == "filter":
            a, b, m = field(0, 3), field(4, 4), field(8, 2)
            if not (a and b and m):
                return self.refuse()
            reg.lowpass_shift, reg.background_shift, reg.moment_shift = a, b, m
        elif name == "z0":
            value = field(0, 20)
            reg.z0 = value - (1 << 20) if value >> 19 else value
        elif name == "lag":
            reg.lag = field(0, 12)
        elif name == "quality":
            reg.mod_threshold, reg.edge_frames, reg.order_margin = field(0, 16), field(16, 8), field(24, 8)
        else:
            return SLVERR
        return OKAY

    def refuse(self):
        self.config_error = True
        return SLVERR

    def read(self, address):
        if address == ADDRESS["id"]:
            return ENGINE_ID
        if address == ADDRESS["status"]:
            return ((self.mode != IDLE) | (bool(self.unsent) << 1) | (self.pending_arm << 2)
                    | (self.overrun << 3) | (self.config_error << 5))
        if address == ADDRESS["frame"]:
            return self.frame
        for name in ("processed_pixels", "dropped_pixels", "overrun_frames", "results"):
            if address == ADDRESS[name]:
                return min(self.counters[name], 0xFFFFFFFF)
        if address == ADDRESS["control"]:
            return self.registers.continuous << 1
        if address in (ADDRESS["buffer_collisions"], ADDRESS["buffer_overflows"]):
            raise ValueError("collision counts depend on blanking and are not modelled")
        return self.registers.encode().get(REGISTER_NAME.get(address), 0)

    # Arm at once only when no scan runs and every result has left. A pending arm also
    # cancels a continuous scan that is still waiting for its first marker.
    def arm(self):
        if self.mode == SCAN or self.unsent:
            self.pending_arm = True
            if self.mode == ARMED:
                self.mode = IDLE
        else:
            self.shadow = replace(self.registers)
            self.mode = ARMED

    # stream
    def idle(self, count=1):
        for _ in range(count):
            self.cycle += 1
            self.record_overrun()
            self.check_drain()
            if self.frame_open and self.frame_beats < self.shadow.beats and self.shadow.timeout:
                self.idle_cycles += 1
                if self.idle_cycles >= self.shadow.timeout:
                    self.end_frame()

    def beat(self, frame_start, pixels):
        self.cycle += 1
        self.record_overrun()
        self.check_drain()
        self.idle_cycles = 0
        if frame_start:
            self.marker(pixels)
        elif self.mode == SCAN:
            if not self.frame_open:
                self.counters["dropped_pixels"] += LANES
                return
            self.forward(pixels)

    def marker(self, pixels):
        early = self.frame_open and self.frame_beats < self.shadow.beats
        if self.frame_open:
            self.end_frame()

        # start a scan or advance the frame index
        if self.mode == ARMED:
            self.mode = SCAN
            self.frame = 0
            self.complete_seen = False
            self.min_beats = self.shadow.beats
        elif self.mode == SCAN:
            self.frame += 1
        else:
            if self.pending_arm:
                self.note_overrun()
            return

        # keep the frame only while no drain holds the lanes
        self.frame_open = True
        self.frame_beats = 0
        self.frame_processed = 0
        self.frame_kept = not early and not self.draining
        self.first = not self.complete_seen
        self.cos, self.sin = rotate((self.shadow.phase0 + self.frame * self.shadow.phase_step) & 0xFFFF)
        if self.draining:
            self.note_overrun()
        self.forward(pixels)

    # The register file takes an overrun at the first aclk edge at least three clk edges after its
    # marker, behind the frame control's register and the two-cycle stretch for aclk
    def note_overrun(self):
        due = self.cycle + 3
        if due % 2 != self.aclk_phase:
            due += 1
        self.overrun_due.append(due)
        self.overrun = True
        self.counters["overrun_frames"] += 1

    def record_overrun(self):
        if any(due <= self.cycle for due in self.overrun_due):
            self.overrun_recorded = True
        self.overrun_due = [due for due in self.overrun_due if due > self.cycle]

    def forward(self, pixels):
        k = self.frame_beats
        self.frame_beats += 1
        if self.frame_kept:
            for lane in range(LANES):
                old = self.store[lane].get(k)
                self.store[lane][k] = lane_update(old, pixels[lane], self.frame & FRAME_MASK,
                                                  self.cos, self.sin, self.first, self.shadow.filter())
            self.frame_processed += 1
            self.counters["processed_pixels"] += LANES
        if self.frame_beats == self.shadow.beats:
            self.end_frame()

    def end_frame(self):
        n = self.shadow.beats
        self.counters["dropped_pixels"] += LANES * (n - self.frame_processed)
        self.min_beats = min(self.min_beats, self.frame_processed)
        if self.frame_kept and self.frame_processed == n:
            self.complete_seen = True
        self.frame_open = False
        if self.frame == self.shadow.scan_frames - 1:
            self.end_scan()

    # A scan that ends while the lanes are still being drained queues its own drain. None of
    # its frames reached the lanes, and continuous mode ends with it.
    def end_scan(self):
        queued = self.draining > 0
        self.drain()
        self.draining += 1
        self.unsent += 1
        if self.drain_cycles is not None and not queued:
            self.lanes_due = self.cycle + self.drain_cycles
        if self.registers.continuous and not self.pending_arm and not queued:
            self.mode = ARMED
        else:
            self.mode = IDLE

    def drain(self):
        n = self.shadow.beats
        cfg = self.shadow.refinement()
        self.unsent_results.append(n * LANES)
        for k in range(n):
            for lane in range(LANES):
                state = self.store[lane].get(k)
                if state is None:
                    raise RuntimeError(f"lane {lane} pixel {k} was never written in this run")
                result = refine(state, k >= self.min_beats, cfg, self.refine_bits)
                last = k == n - 1 and lane == LANES - 1
                self.results.append((result.height, result.quality, last))
                self.drained.append(pack(state))
                self.counters["results"] += 1

    # advance a timed drain
    def check_drain(self):
        if self.lanes_due is not None and self.cycle >= self.lanes_due:
            self.lanes_read()
        while self.results_due and self.cycle >= self.results_due[0]:
            self.results_due.popleft()
            self.results_sent()

    # The lanes of the oldest drain have been read, so frames reach the lanes again unless
    # another drain is queued. Its results may still be leaving.
    def lanes_read(self):
        if not self.draining:
            raise RuntimeError("no drain is reading the lanes")
        self.draining -= 1
        if self.drain_cycles is not None:
            self.results_due.append(self.cycle + self.result_cycles)
            self.lanes_due = self.cycle + self.drain_cycles if self.draining else None

    # The last result of the oldest drained scan has left. A pending arm takes effect once
    # every result has left and no scan runs.
    def results_sent(self):
        if self.unsent <= self.draining:
            raise RuntimeError("results sent before the lanes were read")
        self.unsent -= 1
        self.unsent_results.popleft()
        if self.pending_arm and self.mode != SCAN and not self.unsent:
            self.pending_arm = False
            self.shadow = replace(self.registers)
            self.mode = ARMED

    # rst_n is captured low at the next edge and held for the given number of edges, whose beats are
    # ignored. The synchronized reset clears the core one edge later, so only an overrun that the
    # register file takes by then stays set. The results of every scan whose last result has not
    # left are dropped. A caller that let part of a drain leave keeps those results itself.
    def core_reset(self, cycles=1):
        self.cycle += 1
        if any(due <= self.cycle + 1 for due in self.overrun_due):
            self.overrun_recorded = True
        self.overrun_due = []
        self.overrun = self.overrun_recorded
        self.cycle += cycles - 1

        lost = sum(self.unsent_results)
        if lost:
            del self.results[-lost:]
            del self.drained[-lost:]
        self.unsent_results.clear()
        self.mode = IDLE
        self.pending_arm = False
        self.draining = 0
        self.unsent = 0
        self.lanes_due = None
        self.results_due.clear()
        self.shadow = Registers()
        self.frame = 0
        self.frame_open = False
        self.idle_cycles = 0
        for key in self.counters:
            self.counters[key] = 0

    def finish_drain(self):
        while self.draining:
            self.lanes_read()
        while self.unsent:
            self.results_sent()
        self.results_due.clear()


# Stimulus

Surface = namedtuple("Surface", "z sigma amplitude background noise")


def fringe_sample(surface, frame, period_frames, rng=None):
    z, sigma, amplitude, background, noise = surface
    offset = frame - z
    value = background + amplitude * math.exp(-offset * offset / (2 * sigma * sigma)) \
        * math.cos(2 * math.pi * offset / period_frames)
    if noise and rng is not None:
        value += rng.gauss(0.0, noise)
    return saturate(int(round(value)), 0, 4095)


def scan_pixel(samples, registers, bits=REFINE_BITS, dropped=False):
    filt = registers.filter()
    state = None
    for frame, sample in enumerate(samples):
        cos, sin = rotate((registers.phase0 + frame * registers.phase_step) & 0xFFFF)
        state = lane_update(state, sample, frame, cos, sin, frame == 0, filt)
    return state, refine_detail(state, dropped, registers.refinement(), bits)


# Centroid lag (LAG register, 4.8 frames) per low-pass and moment shift, from the centroid study
LAG_BY_FILTER = {(1, 3): 0x0EA, (2, 3): 0x2B9, (2, 2): 0x2C2, (3, 3): 0x4DA}


def registers_for(period_frames=4, lowpass_shift=2, moment_shift=3, **changes):
    values = dict(
        phase_step=round(65536 / period_frames) & 0xFFFF,
        period=round(period_frames * 256),
        period_recip=min(0xFFFF, round(65536 / period_frames)),
        lowpass_shift=lowpass_shift,
        moment_shift=moment_shift,
        lag=LAG_BY_FILTER.get((lowpass_shift, moment_shift), 0),
    )
    values.update(changes)
    return Registers(**values)


def main():
    # print the angle table for the RTL
    if sys.argv[1:] == ["--atan"]:
        for i, angle in enumerate(ATAN24):
            print(f"    ATAN24[{i:2d}] = 24'd{angle};")
        return
    print("usage: hxe_model.py --atan")


if __name__ == "__main__":
    main()
