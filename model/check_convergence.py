"""Crozon-CPR convergence check"""

import argparse
import cmath
import copy
import math
import multiprocessing
import sys
import time

import channel
import crozon_arith as arith
import crozon_model as model

# Tolerances of a frame that must converge, in degrees and symbol error rate.
# The tail (data slots after the last anchor) rests on decisions alone, so
# it is only held below half a 256APSK point spacing.
TOLERANCE = {
    "rms_deg": 1.0,
    "max_deg": 3.0,
    "tail_rms_deg": 2.0,
    "tail_max_deg": 5.0,
    "ser_excess": 0.015,
}


class Scenario:
    def __init__(self, name, constellation, pilots, symbols, seed, es_n0_db, phase_deg, frequency_hz, linewidth_hz,
                 expect="converge", gain=1.0, desc=None, seeds=None):
        self.name = name
        self.constellation = constellation
        self.pilots = pilots
        self.symbols = symbols
        self.seed = seed
        self.es_n0_db = es_n0_db
        self.phase_deg = phase_deg
        self.frequency_hz = frequency_hz
        self.linewidth_hz = linewidth_hz
        self.expect = expect
        self.gain = gain
        self.desc = desc
        self.seeds = seeds


# Constellations whose outer points lie close together, so that a pull of
# the soft expectation off a point shows at large weight shifts
def spread_64apsk(shift):
    points = [4, 12, 20, 28]
    return arith.Descriptor(4, shift, [214, 514, 921, 1500], points, [32768 // n for n in points])


def aligned_256apsk(shift):
    return arith.Descriptor(8, shift, [350 + 170 * k for k in range(8)], [32] * 8, [1024] * 8)


def on_points_scenarios():
    """Noise-free frames turned by 0.1 turn at every weight shift, which must
    come out on the points sent"""
    result = []
    for shift in range(arith.MAX_SHIFT + 1):
        result.append(Scenario("64apsk_on_points_s%d" % shift, None, True, 11142, 20 + shift, None, 36.0, 0.0, 0.0,
                               expect="on_points", desc=spread_64apsk(shift), seeds=1))
        result.append(Scenario("256apsk_on_points_s%d" % shift, None, True, 8370, 60 + shift, None, 36.0, 0.0, 0.0,
                               expect="on_points", desc=aligned_256apsk(shift), seeds=1))
    return result


def scenarios():
    s256p = channel.normal_symbols("256apsk", True)
    s256 = channel.normal_symbols("256apsk", False)
    s64p = channel.normal_symbols("64apsk", True)
    s64 = channel.normal_symbols("64apsk", False)
    short = channel.frame_symbols(True, 20)
    return [
        Scenario("256apsk_pilots_150deg_5khz", "256apsk", True, s256p, 1, 24.0, 150.0, 5000.0, 50.0),
        Scenario("256apsk_pilots_-170deg_-5khz", "256apsk", True, s256p, 2, 24.0, -170.0, -5000.0, 50.0),
        Scenario("256apsk_pilots_60deg_40khz", "256apsk", True, s256p, 3, 24.0, 60.0, 40000.0, 50.0),
        Scenario("256apsk_pilots_22db", "256apsk", True, s256p, 4, 22.0, -20.0, 1000.0, 50.0),
        Scenario("256apsk_pilots_gain_1.2", "256apsk", True, s256p, 15, 24.0, 100.0, 5000.0, 50.0, gain=1.2),
        Scenario("64apsk_pilots_-120deg_3khz", "64apsk", True, s64p, 5, 20.0, -120.0, 3000.0, 50.0),
        Scenario("64apsk_pilots_179deg_-20khz", "64apsk", True, s64p, 6, 20.0, 179.0, -20000.0, 50.0),
        Scenario("64apsk_short_pilots_90deg_8khz", "64apsk", True, short, 7, 20.0, 90.0, 8000.0, 50.0),
        Scenario("64apsk_no_pilots_-45deg_400hz", "64apsk", False, s64, 8, 24.0, -45.0, 400.0, 0.0),
        Scenario("64apsk_no_pilots_gain_1.2", "64apsk", False, s64, 14, 24.0, 70.0, -300.0, 0.0, gain=1.2),
        Scenario("256apsk_no_pilots_150deg_500hz", "256apsk", False, s256, 9, 24.0, 150.0, 500.0, 0.0),
        Scenario("256apsk_no_pilots_-100deg_-600hz", "256apsk", False, s256, 10, 24.0, -100.0, -600.0, 0.0),
        Scenario("256apsk_no_pilots_950hz_24db_limit", "256apsk", False, s256, 11, 24.0, 30.0, 950.0, 0.0,
                 expect="limit"),
        Scenario("256apsk_no_pilots_950hz_30db_limit", "256apsk", False, s256, 12, 30.0, 30.0, 950.0, 0.0,
                 expect="limit"),
        Scenario("256apsk_no_pilots_2khz_limit", "256apsk", False, s256, 13, 24.0, 30.0, 2000.0, 0.0,
                 expect="limit"),
    ] + on_points_scenarios()


def phase_error_deg(theta, phase):
    return (theta * 360.0 / 65536 - math.degrees(phase) + 180.0) % 360.0 - 180.0


def zero_sum_pass1_track(kinds, starts, sums):
    """Pass 1 of the first plan: every entry after the last anchor takes the
    arctangent of its own sum, which is (0, 0) for a data slot"""
    phase, slope = arith.pass1_track(kinds, starts, sums)
    anchors = [e for e, kind in enumerate(kinds) if kind != arith.DATA]
    for e in range(anchors[-1] + 1, len(kinds)):
        phase[e] = arith.cordic(*sums[e])[1]
    return phase, slope


def bracketing_demap(yi, yq, desc, trace=None):
    """Demapper of release 1.0: on each ring of the pair the two points that
    bracket the symbol, which pulls a symbol on a point toward its neighbour"""
    x, alpha = arith.cordic(4 * yi, 4 * yq)
    rho = (x * 1244 + 4096) >> 13
    j = sum(1 for k in range(desc.rings) if desc.radius[k] <= rho)
    if j == 0:
        ring_pair = (0, min(1, desc.rings - 1))
    elif j == desc.rings:
        ring_pair = (max(desc.rings - 2, 0), desc.rings - 1)
    else:
        ring_pair = (j - 1, j)
    arcs = []
    distances = []
    for k in ring_pair:
        f = (arith.wrap16(alpha - desc.offset[k]) * desc.points[k]) % 65536
        ea = (f * desc.spacing[k] + 32768) >> 16
        dr = arith.clamp_arc(rho - desc.radius[k])
        for e in (ea, ea - desc.spacing[k]):
            arcs.append(arith.clamp_arc(e))
            distances.append(dr * dr + arcs[-1] ** 2)
    dmin = min(distances)
    weights = []
    for d2 in distances:
        t = min((d2 - dmin) >> desc.shift, 255)
        weights.append((255 - 8 * (t % 16)) >> (t >> 4))
    total = sum(weights)
    lead = total.bit_length() - 1
    return (rho * total) >> lead, sum(w * e for w, e in zip(weights, arcs)) >> lead


# Wrong variants: passes, pass 1 track and demapper
VARIANTS = {
    "none": (3, arith.pass1_track, arith.demap),
    "skip-refinement": (0, arith.pass1_track, arith.demap),
    "zero-sum-arctangent": (3, zero_sum_pass1_track, arith.demap),
    "bracketing-pair": (3, arith.pass1_track, bracketing_demap),
}


def evaluate(scenario, variant):
    frame = channel.make_frame(scenario.constellation, scenario.symbols, scenario.pilots, scenario.seed,
                               scenario.es_n0_db, scenario.phase_deg, scenario.frequency_hz, scenario.linewidth_hz,
                               scenario.gain, scenario.desc)
    desc = frame.descriptor
    refine_passes, pass1_track, demap = VARIANTS[variant]
    arith.demap = demap
    result = model.process_frame(frame.received, scenario.pilots, 0, desc, refine_passes, pass1_track)
    entries = result.entries
    pilot_entries = [e for e, (kind, _, _) in enumerate(entries) if kind == arith.PILOT]
    tail_first = pilot_entries[-1] + 1 if pilot_entries else 1

    # residual phase of every data symbol, per pass
    per_pass = []
    for phase, slope in result.tracks:
        errors = []
        body = []
        tail = []
        slot_errors = []
        for e, (kind, start, length) in enumerate(entries):
            if kind != arith.DATA:
                continue
            centre = arith.ENTRY_CENTRE[kind]
            slot = []
            for offset in range(length):
                theta = arith.track_theta(phase[e], slope[e], offset - centre)
                slot.append(phase_error_deg(theta, frame.phase[start + offset]))
            errors += slot
            slot_errors.append((e, sum(slot) / len(slot)))
            if e >= tail_first:
                tail += slot
            else:
                body += slot
        per_pass.append((errors, body, tail, slot_errors))

    # hard decisions on the output and with the true phase
    decider = channel.Decider(desc)
    wrong = genie_wrong = count = 0
    residual = 0.0
    for n, index in enumerate(frame.point_index):
        if index is None:
            continue
        count += 1
        yi, yq = result.output[n]
        residual += math.degrees(cmath.phase(complex(yi, yq) / frame.sent[n]))
        if decider.decide(complex(yi, yq)) != index:
            wrong += 1
        ideal = complex(*frame.received[n]) * cmath.exp(-1j * frame.phase[n])
        if decider.decide(ideal) != index:
            genie_wrong += 1

    def rms(values):
        return math.sqrt(sum(v * v for v in values) / len(values)) if values else 0.0

    def peak(values):
        return max(abs(v) for v in values) if values else 0.0

    errors, body, tail, slot_errors = per_pass[-1]
    half_spacing = 180.0 / max(desc.points[k] for k in range(desc.rings))
    slipped = [e for e, mean in slot_errors if abs(mean) > half_spacing]
    return {
        "name": scenario.name,
        "expect": scenario.expect,
        "entries": len(entries),
        "tail_slots": sum(1 for e in range(tail_first, len(entries)) if entries[e][0] == arith.DATA),
        "pass_rms": [rms(p[0]) for p in per_pass],
        "frame_rms": rms(errors),
        "rms": rms(body),
        "max": peak(body),
        "tail_rms": rms(tail),
        "tail_max": peak(tail),
        "ser": wrong / count,
        "genie_ser": genie_wrong / count,
        "first_slip": slipped[0] if slipped else None,
        "slipped_slots": len(slipped),
        "half_spacing": half_spacing,
        "residual": residual / count,
    }


def judge(figures):
    problems = []
    checks = [("rms", "rms_deg"), ("max", "max_deg"), ("tail_rms", "tail_rms_deg"), ("tail_max", "tail_max_deg")]
    for key, limit in checks:
        if figures[key] > TOLERANCE[limit]:
            problems.append("%s %.2f deg > %.2f" % (key, figures[key], TOLERANCE[limit]))
    excess = figures["ser"] - figures["genie_ser"]
    if excess > TOLERANCE["ser_excess"]:
        problems.append("SER excess %.4f > %.4f" % (excess, TOLERANCE["ser_excess"]))

    # A noise-free frame must come out on its points, within a tenth of the
    # outer ring's half spacing on average
    if figures["expect"] == "on_points":
        if figures["ser"] > figures["genie_ser"]:
            problems.append("SER %.4f above %.4f with the true phase" % (figures["ser"], figures["genie_ser"]))
        if abs(figures["residual"]) > figures["half_spacing"] / 10:
            problems.append("mean residual %.3f deg > %.3f" % (figures["residual"], figures["half_spacing"] / 10))
    return problems


def run_one(arguments):
    scenario, variant = arguments
    return evaluate(scenario, variant)


def main(argv):
    parser = argparse.ArgumentParser(description="Check that the bit-exact model converges")
    parser.add_argument("--variant", choices=sorted(VARIANTS), default="none",
                        help="run a wrong variant of the method, which must fail: passes 2 to 4 skipped, "
                             "the first plan's arctangent of zero sums, or release 1.0's bracketing demapper")
    parser.add_argument("--frequency-hz", type=float, default=None,
                        help="override every scenario's frequency offset")
    parser.add_argument("--linewidth-hz", type=float, default=None,
                        help="override every scenario's phase noise linewidth")
    parser.add_argument("--shift", type=int, default=None,
                        help="override the weight shift of every scenario of a named constellation")
    parser.add_argument("--only", default=None, help="run only scenarios whose name contains this text")
    parser.add_argument("--seeds", type=int, default=8, help="frames per scenario, each with its own seed")
    parser.add_argument("--jobs", type=int, default=min(12, multiprocessing.cpu_count()))
    args = parser.parse_args(argv[1:])

    # scenarios, one frame per seed
    selected = [s for s in scenarios() if args.only is None or args.only in s.name]
    if args.frequency_hz is not None:
        for scenario in selected:
            scenario.frequency_hz = args.frequency_hz
            scenario.name += "_at_%ghz" % args.frequency_hz
            scenario.expect = "converge"
    if args.shift is not None:
        selected = [s for s in selected if s.desc is None]
        for scenario in selected:
            scenario.desc = channel.descriptor(scenario.constellation, args.shift)
            scenario.name += "_s%d" % args.shift
    if args.linewidth_hz is not None:
        for scenario in selected:
            scenario.linewidth_hz = args.linewidth_hz
            scenario.name += "_lw%ghz" % args.linewidth_hz
    frames = []
    for scenario in selected:
        for number in range(scenario.seeds or args.seeds):
            frame = copy.copy(scenario)
            frame.seed = scenario.seed + 1000 * number
            frame.name = "%s seed %d" % (scenario.name, frame.seed)
            frames.append(frame)

    print("tolerances: before the tail rms %.1f max %.1f deg, tail rms %.1f max %.1f deg, SER excess %.3f"
          % (TOLERANCE["rms_deg"], TOLERANCE["max_deg"], TOLERANCE["tail_rms_deg"], TOLERANCE["tail_max_deg"],
             TOLERANCE["ser_excess"]))
    if args.variant != "none":
        print("model variant: %s" % args.variant)

    # run and judge each frame
    start = time.time()
    passed = failed = 0
    limits = {}
    with multiprocessing.Pool(args.jobs) as pool:
        for figures in pool.imap(run_one, [(frame, args.variant) for frame in frames]):
            print("%s: %d entries, %d tail slots" % (figures["name"], figures["entries"], figures["tail_slots"]))
            print("  rms by pass: %s deg" % " ".join("%.2f" % v for v in figures["pass_rms"]))
            print("  frame rms %.2f, before the tail rms %.2f max %.2f deg, tail rms %.2f max %.2f deg" % (
                figures["frame_rms"], figures["rms"], figures["max"], figures["tail_rms"], figures["tail_max"]))
            print("  SER %.4f, with the true phase %.4f, mean residual %.3f deg" % (
                figures["ser"], figures["genie_ser"], figures["residual"]))
            problems = judge(figures)
            if figures["first_slip"] is not None:
                print("  %d slots off by more than half a point spacing (%.2f deg), first at entry %d" % (
                    figures["slipped_slots"], figures["half_spacing"], figures["first_slip"]))
            if figures["expect"] == "limit":
                outcome = "slips" if figures["first_slip"] is not None else "converges"
                print("  LIMIT: the frame %s, recorded for the limit of frames without pilots" % outcome)
                name = figures["name"].split(" seed")[0]
                limits.setdefault(name, []).append(figures["first_slip"])
            elif problems:
                failed += 1
                print("  FAIL: " + "; ".join(problems))
            else:
                passed += 1
                print("  PASS")

    # limit of frames without pilots
    for name, slips in limits.items():
        first = [e for e in slips if e is not None]
        print("limit %s: %d of %d frames slip%s" % (
            name, len(first), len(slips), ", first at entry %d" % min(first) if first else ""))
    print("%d frames in %.1f s" % (len(frames), time.time() - start))
    print("check_convergence: %d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
