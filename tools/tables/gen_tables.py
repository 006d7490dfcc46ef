#!/usr/bin/env python3
"""Table ROMs of the channel path, written as $readmemh files into rtl/tables."""

import argparse
import math
import pathlib
import sys

GENERATOR = "tools/tables/gen_tables.py"


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def to_lf15(value):
    if value <= 0.0:
        return 0
    fraction, exponent = math.frexp(value)
    exponent -= 1
    mantissa = round_half_away((2.0 * fraction - 1.0) * 1024.0)
    if mantissa == 1024:
        mantissa = 0
        exponent += 1
    field = exponent + 25
    if field < 1:
        return 0
    if field > 31:
        return 0x7FFF
    return (field << 10) | mantissa


# Transfer functions
PQ_M1 = 2610 / 16384
PQ_M2 = 2523 / 4096 * 128
PQ_C1 = 3424 / 4096
PQ_C2 = 2413 / 4096 * 32
PQ_C3 = 2392 / 4096 * 32
HLG_A = 0.17883277
HLG_B = 1.0 - 4.0 * HLG_A
HLG_C = 0.5 - HLG_A * math.log(4.0 * HLG_A)
REFERENCE_WHITE = 203.0


def pq_inverse_eotf(luminance):
    y = min(max(luminance / 10000.0, 0.0), 1.0) ** PQ_M1
    return ((PQ_C1 + PQ_C2 * y) / (1.0 + PQ_C3 * y)) ** PQ_M2


def hlg_oetf(scene):
    if scene <= 1.0 / 12.0:
        return math.sqrt(3.0 * scene)
    return HLG_A * math.log(12.0 * scene - HLG_B) + HLG_C


def hlg_encode(display):
    scene = min(max(display / 1000.0, 0.0), 1.0) ** (1.0 / 1.2)
    return hlg_oetf(scene)


def encode_point(index):
    return 2.0 ** (index // 32 - 26) * (1.0 + (index % 32) / 32.0)


# Range weight and curve
LOOP_STEPS_PER_STOP = 128
LOG16_PER_STEP = 8
PHI_GAIN = 3.0 / 4.0
PHI_SIGMA_STOPS = 0.75
PHI_W = 576
PHI_M = 192
PHI_LIMIT = LOG16_PER_STEP * PHI_M
PHI_RISE = 7


def phi_entry(d, gain, sigma_stops, clamp=True):
    if d == 0 or abs(d) > PHI_W:
        return 0
    sigma = sigma_stops * LOOP_STEPS_PER_STOP
    value = round_half_away(LOG16_PER_STEP * gain * math.exp(-d * d / (2.0 * sigma ** 2)) * d)
    if not clamp:
        return value
    bound = min(LOG16_PER_STEP * abs(d) - 1, PHI_LIMIT)
    return min(max(value, -bound), bound)


def phi_table(gain=PHI_GAIN, sigma_stops=PHI_SIGMA_STOPS, clamp=True):
    return [phi_entry(i - 1024, gain, sigma_stops, clamp) for i in range(2048)]


def curve_shape(t):
    if t <= -0.5:
        return 0.0
    if t < 0.5:
        return (t + 0.5) ** 2 / 2.0
    return t


def curve_table(gain=1.0):
    entries = [round_half_away(1024.0 * gain * curve_shape((i - 512) / 64.0)) for i in range(1024)]
    return [min(max(value, -32768), 32767) for value in entries]


# Roll-off: tanh from 0 to 4 widths every 1/128, then atanh from 0 to 15/16 every 1/512
ROLLOFF_ENTRIES = 512
INVERSE_LAST = 480


def rolloff_words():
    forward = [round_half_away(4096.0 * math.tanh(i / 128.0)) for i in range(ROLLOFF_ENTRIES + 1)]
    inverse = [round_half_away(2048.0 * math.atanh(j / 512.0)) for j in range(INVERSE_LAST + 1)]
    inverse += [inverse[-1]] * (ROLLOFF_ENTRIES - INVERSE_LAST)
    words = []
    for values in (forward, inverse):
        for i in range(ROLLOFF_ENTRIES):
            words.append(((values[i + 1] - values[i]) << 12) | values[i])
    return words


def build_tables():
    tables = {}
    tables["bt1886_lf15"] = (15, "BT.1886 inverse, LF15 of (min(i, 876)/876)^2.4",
                             [to_lf15((min(i, 876) / 876.0) ** 2.4) for i in range(1024)])
    tables["log2_frac"] = (10, "log2 of the mantissa, round(1024 log2(1 + i/1024))",
                           [round_half_away(1024.0 * math.log2(1.0 + i / 1024.0)) for i in range(1024)])
    tables["exp2_frac"] = (10, "exp2 of the fraction, round(1024 (2^(i/1024) - 1))",
                           [round_half_away(1024.0 * (2.0 ** (i / 1024.0) - 1.0)) for i in range(1024)])
    tables["recip"] = (12, "reciprocal, ceil(2^21 / (1024 + i))",
                       [-(-(1 << 21) // (1024 + i)) for i in range(1024)])
    tables["pq_encode"] = (17, "PQ inverse EOTF, Q1.16, 1.0 = 203 cd/m2",
                           [round_half_away(65536.0 * pq_inverse_eotf(encode_point(i) * REFERENCE_WHITE))
                            for i in range(1024)])
    tables["hlg_encode"] = (17, "HLG OETF of the inverse OOTF per component, Q1.16",
                            [round_half_away(65536.0 * hlg_encode(encode_point(i) * REFERENCE_WHITE))
                             for i in range(1024)])
    tables["phi_default"] = (12, "default range table in LOG16, a = 3/4, sigma = 0.75 stop", phi_table())
    tables["curve_default"] = (16, "default tone curve, soft ramp of half a stop at the knee", curve_table())
    tables["rolloff"] = (18, "roll-off, tanh then atanh with each rise in bits 17:12", rolloff_words())
    return tables


def range_rule_broken(entries):
    for i, value in enumerate(entries):
        d = i - 1024
        if abs(value) > PHI_LIMIT or (abs(d) > PHI_W and value != 0):
            return d
        if value != 0 and abs(value) > LOG16_PER_STEP * abs(d) - 1:
            return d
        if i > 0 and value - entries[i - 1] > PHI_RISE:
            return d
    return None


# Steepest accepted range table
# The search looks at the unclamped entries, because the clamp of phi_entry would make every
# gain pass. Every entry grows with the gain, so the first refused gain ends the search.
GAIN_STEP = 1.0 / 1024.0
GAIN_SEARCH_END = 4096


def steepest_range_gain(sigma_stops):
    accepted = 0
    for step in range(1, GAIN_SEARCH_END + 1):
        if range_rule_broken(phi_table(step * GAIN_STEP, sigma_stops, clamp=False)) is not None:
            break
        accepted = step
    else:
        raise SystemExit(f"every gain up to {GAIN_SEARCH_END * GAIN_STEP:g} passes the range table rule")
    if accepted == 0:
        raise SystemExit(f"no gain of sigma {sigma_stops:g} passes the range table rule")
    return accepted * GAIN_STEP


def check_bounds(tables):
    broken = range_rule_broken(tables["phi_default"][2])
    if broken is not None:
        raise SystemExit(f"phi_default breaks a range table rule at d = {broken}")
    for name, (bits, _, entries) in tables.items():
        signed = name in ("phi_default", "curve_default")
        low = -(1 << (bits - 1)) if signed else 0
        high = (1 << (bits - 1)) - 1 if signed else (1 << bits) - 1
        if min(entries) < low or max(entries) > high:
            raise SystemExit(f"{name} does not fit {bits} bits")
    for i, word in enumerate(tables["rolloff"][2]):
        rise, value = word >> 12, word & 4095
        if rise > 32 or (i < ROLLOFF_ENTRIES and value + rise > 4095):
            raise SystemExit(f"rolloff entry {i} breaks the rise or ceiling bound")


def render(name, bits, description, entries, command=""):
    digits = (bits + 3) // 4
    mask = (1 << bits) - 1
    generator = f"{GENERATOR} {command}" if command else GENERATOR
    lines = [f"// {name}, {description}, generated by {generator}"]
    lines += [f"{value & mask:0{digits}x}" for value in entries]
    return "\n".join(lines) + "\n"


def case_parameters(path):
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split("#", 1)[0].split()
        if len(fields) < 4:
            continue
        keys = dict(field.split("=", 1) for field in fields[4:] if "=" in field)
        yield fields[0], keys


def write_case_tables(cases, out):
    out.mkdir(parents=True, exist_ok=True)
    for name, keys in case_parameters(cases):
        if "range_a" in keys or "range_sigma" in keys:
            gain = keys.get("range_a", str(PHI_GAIN))
            sigma = keys.get("range_sigma", str(PHI_SIGMA_STOPS))
            write_phi(float(gain), float(sigma), out / f"{name}.phi.hex", f"--phi {gain} {sigma}")
        if "curve_gain" in keys:
            gain = keys["curve_gain"]
            write_curve(float(gain), out / f"{name}.curve.hex", f"--curve {gain}")


def write_phi(gain, sigma_stops, path, command):
    entries = phi_table(gain, sigma_stops)
    broken = range_rule_broken(entries)
    if broken is not None:
        raise SystemExit(f"range table {command} breaks a range table rule at d = {broken}")
    description = f"range table in LOG16, a = {gain:g}, sigma = {sigma_stops:g} stop"
    path.write_text(render(path.stem, 12, description, entries, command))


def write_curve(gain, path, command):
    description = f"tone curve, default shape times {gain:g}"
    path.write_text(render(path.stem, 16, description, curve_table(gain), command))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", help="table folder, or the file of --phi and --curve")
    parser.add_argument("--check", action="store_true",
                        help="compare the files in --out with freshly generated tables and write nothing")
    parser.add_argument("--phi", nargs=2, type=float, metavar=("A", "SIGMA_STOPS"),
                        help="write one range table of gain A and width SIGMA_STOPS to --out")
    parser.add_argument("--curve", type=float, metavar="GAIN",
                        help="write the default curve times GAIN to --out")
    parser.add_argument("--cases", metavar="FILE",
                        help="write the range and curve tables that the cases of FILE state into --out")
    parser.add_argument("--steepest-range", type=float, metavar="SIGMA_STOPS",
                        help="print the largest gain, to 1/1024, whose range table of width SIGMA_STOPS the rule accepts")
    arguments = parser.parse_args()

    if arguments.steepest_range is not None:
        if arguments.steepest_range <= 0:
            parser.error("--steepest-range needs a width above zero")
        print(f"{steepest_range_gain(arguments.steepest_range):.10g}")
        return 0

    if arguments.phi or arguments.curve is not None or arguments.cases:
        if not arguments.out:
            parser.error("--phi, --curve and --cases need --out")
        out = pathlib.Path(arguments.out)
        if arguments.cases:
            write_case_tables(arguments.cases, out)
        elif arguments.phi:
            gain, sigma = arguments.phi
            write_phi(gain, sigma, out, f"--phi {gain:g} {sigma:g}")
        else:
            write_curve(arguments.curve, out, f"--curve {arguments.curve:g}")
        return 0

    tables = build_tables()
    check_bounds(tables)
    out = pathlib.Path(arguments.out or pathlib.Path(__file__).resolve().parents[2] / "rtl" / "tables")

    stale = []
    for name, (bits, description, entries) in tables.items():
        text = render(name, bits, description, entries)
        path = out / f"{name}.hex"
        if arguments.check:
            if not path.exists() or path.read_text() != text:
                stale.append(path.name)
        else:
            out.mkdir(parents=True, exist_ok=True)
            path.write_text(text)

    if stale:
        print("tables differ from the generator: " + ", ".join(stale), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
