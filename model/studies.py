# Centroid, precision and scan-edge studies

import argparse
import math
import random
import statistics

from hxe_model import LAG_BY_FILTER, REFINE_BITS, Surface, fringe_sample, registers_for, scan_pixel

PERIOD_FRAMES = 4
FRAMES = 128
BACKGROUND = 2048
NOISE = 4.0
MODULATION = {"full": 1800, "low": 300, "floor": 150}
SIGMAS = range(3, 13)
SETTINGS = ((1, 3), (2, 3), (2, 2), (3, 3))


def pixel(surface, registers, rng, bits=REFINE_BITS, frames=FRAMES):
    samples = [fringe_sample(surface, frame, PERIOD_FRAMES, rng) for frame in range(frames)]
    return scan_pixel(samples, registers, bits)


def sweep(lowpass, moment, amplitude, lag, seed, per_sigma, bits=REFINE_BITS):
    rng = random.Random(seed)
    registers = registers_for(PERIOD_FRAMES, lowpass, moment_shift=moment, lag=lag, scan_frames=FRAMES)
    rows = []
    for sigma in SIGMAS:
        for _ in range(per_sigma):
            z = 48 + 32 * rng.random()
            state, detail = pixel(Surface(z, sigma, amplitude, BACKGROUND, NOISE), registers, rng, bits)
            rows.append((sigma, z, detail.centroid / 4096 - z, detail.height / 4096 - z, state, detail))
    return rows


def summary(rows):
    centroid = [row[2] for row in rows]
    height = [row[3] for row in rows]
    wrong = sum(abs(error) > PERIOD_FRAMES / 2 for error in height)
    kept = [error for error in height if abs(error) <= PERIOD_FRAMES / 2]
    return dict(
        centroid_worst=max(abs(error) for error in centroid) / PERIOD_FRAMES,
        wrong=wrong,
        height_rms=math.sqrt(statistics.fmean(error * error for error in kept)) if kept else float("nan"),
        height_worst=max((abs(error) for error in kept), default=float("nan")),
    )


# R1 and R2: centroid lag and error per filter setting

def centroid_study(per_sigma):
    print("centroid study: period 4 frames, noise 4 counts rms, sigma 3..12, "
          f"{per_sigma} surfaces per sigma and modulation")
    chosen = {}
    for lowpass, moment in SETTINGS:

        # set the lag to the midrange of the raw centroid error at full modulation
        raw = [row[2] for row in sweep(lowpass, moment, MODULATION["full"], 0, 11, per_sigma)]
        lag = round((min(raw) + max(raw)) / 2 * 256)
        chosen[(lowpass, moment)] = lag

        # measure on fresh surfaces with the lag configured
        table = LAG_BY_FILTER.get((lowpass, moment))
        verdict = "matches" if table == lag else f"differs from 0x{table or 0:03X}"
        print(f"  a={lowpass} m={moment}: LAG {lag / 256:.3f} frames (0x{lag:03X}, model table {verdict}), "
              f"raw centroid error {min(raw):+.2f} .. {max(raw):+.2f} frames at full modulation")
        for name, amplitude in MODULATION.items():
            result = summary(sweep(lowpass, moment, amplitude, lag, 23, per_sigma))
            print(f"    {name:5s} A={amplitude:4d}: worst centroid error {result['centroid_worst']:.3f} period, "
                  f"wrong order {result['wrong']:3d} of {per_sigma * len(SIGMAS)}, "
                  f"height rms {result['height_rms']:.3f} worst {result['height_worst']:.3f} frames")
    return chosen


def sigma_table(lowpass, moment, lag, per_sigma):
    print(f"centroid error per sigma, a={lowpass} m={moment} LAG 0x{lag:03X} (period, min / mean / max)")
    for name in ("full", "low"):
        rows = sweep(lowpass, moment, MODULATION[name], lag, 37, per_sigma)
        for sigma in SIGMAS:
            errors = [row[2] / PERIOD_FRAMES for row in rows if row[0] == sigma]
            print(f"  {name:5s} sigma {sigma:2d}: {min(errors):+.2f} {statistics.fmean(errors):+.2f} "
                  f"{max(errors):+.2f}")


# R10: refinement precision

def precision_study(lowpass, moment, lag, count):
    print(f"precision study: a={lowpass} m={moment}, {count} surfaces per modulation, sigma 6")
    for name in ("full", "low"):
        amplitude = MODULATION[name]
        for bits in (14, 16, 18):
            rng = random.Random(5)
            registers = registers_for(PERIOD_FRAMES, lowpass, moment_shift=moment, lag=lag, scan_frames=FRAMES)
            cordic, refinement, height = [], [], []
            for _ in range(count):
                z = 48 + 32 * rng.random()
                state, detail = pixel(Surface(z, 6, amplitude, BACKGROUND, NOISE), registers, rng, bits)
                exact = math.atan2(state.peak_q, state.peak_i) / (2 * math.pi)
                cordic.append(((detail.theta / 2 ** bits - exact + 0.5) % 1.0) - 0.5)

                # compare with the height of exact arithmetic on the same state and order
                exact_height = registers.z0 / 256 + registers.period / 256 * (exact + detail.order)
                error = (detail.height / 4096 - exact_height) / PERIOD_FRAMES
                refinement.append((((error + 0.5) % 1.0) - 0.5) * PERIOD_FRAMES)
                height.append(detail.height / 4096 - z)
            cordic_rms = math.sqrt(statistics.fmean(e * e for e in cordic)) * PERIOD_FRAMES
            cordic_worst = max(abs(e) for e in cordic) * PERIOD_FRAMES
            refinement_rms = math.sqrt(statistics.fmean(e * e for e in refinement))
            height_rms = math.sqrt(statistics.fmean(e * e for e in height))
            print(f"  {name:5s} REFINE_BITS {bits}: phase step {PERIOD_FRAMES * 2.0 ** -bits:.6f} frames, "
                  f"CORDIC error rms {cordic_rms:.5f} worst {cordic_worst:.5f} frames, "
                  f"refinement error rms {refinement_rms:.5f} frames, height error rms {height_rms:.4f} frames")

    # repeatability of one surface under noise
    for bits in (14, 16, 18):
        rng = random.Random(9)
        registers = registers_for(PERIOD_FRAMES, lowpass, moment_shift=moment, lag=lag, scan_frames=FRAMES)
        heights = [pixel(Surface(60.3, 6, MODULATION["full"], BACKGROUND, NOISE), registers, rng, bits)[1].height
                   for _ in range(count)]
        print(f"  repeatability REFINE_BITS {bits}: height std {statistics.pstdev(heights) / 4096:.5f} frames "
              f"over {count} noise draws at z = 60.3")


# R13: surfaces near the first and last frame

def edge_study(lowpass, moment, lag):
    print(f"scan-edge study: a={lowpass} m={moment} LAG 0x{lag:03X}, full modulation, no noise, "
          f"{FRAMES} frames, z in steps of 1/4 frame")
    registers = registers_for(PERIOD_FRAMES, lowpass, moment_shift=moment, lag=lag, scan_frames=FRAMES)
    for sigma in (3, 6, 9, 12):
        for side, positions in (("start", [step / 4 for step in range(-4, 61)]),
                                ("end", [FRAMES - 16 + step / 4 for step in range(0, 61)])):
            wrong, clamped, needed, worst = [], 0, 0, 0.0
            for z in positions:
                state, detail = pixel(Surface(z, sigma, MODULATION["full"], BACKGROUND, 0), registers, None)
                error = detail.height / 4096 - max(z, 0.0)
                clamped += bool(detail.quality & 2)
                if abs(error) > PERIOD_FRAMES / 2:
                    wrong.append(z)
                    peak = state.peak_frame
                    needed = max(needed, peak + 1 if side == "start" else FRAMES - peak)
                else:
                    worst = max(worst, abs(error))
            span = f"{min(wrong):.2f} .. {max(wrong):.2f}" if wrong else "none"
            print(f"  sigma {sigma:2d} {side:5s}: wrong order at z {span}, EDGE_FRAMES needed {needed}, "
                  f"clamped {clamped}, worst error of the rest {worst:.3f} frames")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--per-sigma", type=int, default=24)
    args = parser.parse_args()

    chosen = centroid_study(args.per_sigma)
    lowpass, moment = 2, 3
    sigma_table(lowpass, moment, chosen[(lowpass, moment)], args.per_sigma)
    precision_study(lowpass, moment, chosen[(lowpass, moment)], 200)
    edge_study(lowpass, moment, chosen[(lowpass, moment)])


if __name__ == "__main__":
    main()
