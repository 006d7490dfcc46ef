#!/usr/bin/env python3
"""Ramp accuracy case lists: the development sweep and the held-out set."""

import argparse
import collections
import math
import pathlib
import random
import sys

GENERATOR = "tools/cases/ramp_sets.py"
LISTS = pathlib.Path(__file__).resolve().parents[2] / "tests" / "cases"

# Keys of a case line that shape the picture, and keys that write registers or upload tables
PATTERN_KEYS = {"frames", "hlg", "stops", "top", "texture", "low", "high", "edge", "direction", "ramp",
                "hue", "saturation"}
REGISTER_KEYS = {"contrast_gain", "chroma_gain", "target_peak", "output_peak", "width", "knee_default",
                 "knee_min", "knee_max", "hl_fraction", "local_contrast", "rolloff", "range_a", "range_sigma",
                 "curve_gain"}

# Slope of a ramp in loop steps (1/128 stop) a half-resolution sample. A grey or primary
# level at code c has luminance ((c - 64) / 876)^2.4, so one code a pixel at code c is
# 2 x 128 x 2.4 / ln 2 / (c - 64) steps a sample.
STEPS_PER_CODE = 2 * 128 * 2.4 / math.log(2)
LOWEST_SLOPE = 0.05
STEEPEST_SLOPE = 4.0


def ramp_slope(low, high, pixels, code):
    return STEPS_PER_CODE * (high - low) / (pixels - 1) / (code - 64)


# A vertical ramp of s stops over V lines moves 4 x 128 s / (V - 1) steps a quarter row
def vertical_slope(stops, lines):
    return 4 * 128 * stops / (lines - 1)


def read_list(path):
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) < 4 or not fields[2].isdigit() or not fields[3].isdigit():
            raise SystemExit(f"{path}:{number}: expected name pattern width height")
        parameters = {}
        for word in fields[4:]:
            key, equals, value = word.partition("=")
            if not equals or not key or not value:
                raise SystemExit(f"{path}:{number}: bad parameter {word}")
            parameters[key] = value
        rows.append((fields[0], fields[1], int(fields[2]), int(fields[3]), parameters))
    return rows


def register_corners(path):
    corners = collections.defaultdict(dict)
    for name, _, _, _, parameters in read_list(path):
        if "." not in name:
            continue
        unknown = set(parameters) - PATTERN_KEYS - REGISTER_KEYS
        if unknown:
            raise SystemExit(f"{path}: corner {name} has keys of no known kind: {', '.join(sorted(unknown))}")
        corner = name.split(".", 1)[1]
        transfer = "hlg" if parameters.get("hlg", "0") != "0" else "pq"
        registers = [f"{key}={value}" for key, value in parameters.items() if key in REGISTER_KEYS]
        seen = corners[corner].setdefault(transfer, registers)
        if seen != registers:
            raise SystemExit(f"{path}: corner {corner} ({transfer}) sets different registers on {name}")
    return corners


def corner_registers(corners, corner, transfer):
    if transfer not in corners.get(corner, {}):
        raise SystemExit(f"corners.txt has no {transfer} row of corner {corner}")
    return corners[corner][transfer]


def render(header, rows):
    widths = [max(len(row[k]) for row in case_rows(rows)) for k in range(4)]
    lines = [f"# {line}" if line else "#" for line in header]
    for row in rows:
        if row[0] == "group":
            lines += ["", f"# {row[1]}"]
            continue
        name, pattern, width, height, parameters, note = row
        text = "  ".join(field.ljust(size) for field, size in zip((name, pattern, width, height), widths))
        text = f"{text}  {' '.join(parameters)}".rstrip()
        lines.append(f"{text}  # {note}" if note else text)
    return "\n".join(lines) + "\n"


def case_rows(rows):
    return [row for row in rows if row[0] != "group"]


# Development sweep
SWEEP_WIDTHS = range(256, 1921, 64)
SWEEP_RAMPS = (("grey", "grey_ramp", 16), ("colour", "colour_ramps", 48))
SWEEP_SPANS = (("full", []), ("p300_700", ["low=300", "high=700"]))


def sweep_rows(corners):
    register_sets = (
        ("", "reset registers", {"pq": [], "hlg": []}),
        ("_knee", "CH_KNEE_MAX at -1.5 stops", {"pq": ["knee_max=-1536"], "hlg": ["knee_max=-1536"]}),
        ("_slope", "slope-limit registers of corners.txt",
         {transfer: corner_registers(corners, "slope_limit", transfer) for transfer in ("pq", "hlg")}),
    )
    rows = []
    for kind, pattern, height in SWEEP_RAMPS:
        for span, span_parameters in SWEEP_SPANS:
            for suffix, description, registers in register_sets:
                for transfer in ("pq", "hlg"):
                    span_text = "full span" if span == "full" else "codes 300 to 700"
                    rows.append(("group", f"{pattern}, {height} lines, {span_text}, {transfer.upper()}, {description}"))
                    hlg = ["hlg=1"] if transfer == "hlg" else []
                    for width in SWEEP_WIDTHS:
                        name = f"{kind}_w{width}_{span}_{transfer}{suffix}"
                        rows.append((name, pattern, str(width), str(height),
                                     span_parameters + hlg + registers[transfer], ""))
    return rows


SWEEP_HEADER = (
    f"Generated by {GENERATOR} sweep. Change the generator, not this list.",
    "Development sweep of horizontal ramps at every width from 256 to 1,920 in steps of 64, run",
    "by make -C model report-sweep. It may be tuned on.",
)


# Held-out set
SEED = 4127
REDUCED_WIDTHS = [width for width in range(200, 1913, 8) if width % 64]
REDUCED_HEIGHTS = [height for height in range(20, 97, 4) if height % 16]
FULL_SIZE = (1920, 1080)
RESET_SHARE = 0.4

# Corners that the draw picks from, frozen at the rows of corners.txt when the set was drawn,
# so that a corner added later does not change the draw
DRAWN_CORNERS = (
    "contrast_high", "local_off", "chroma_low", "chroma_high", "knee_default_low", "knee_default_high",
    "knee_min_low", "knee_min_high", "knee_max_low", "knee_max_mid", "hl_low", "hl_high", "target_low",
    "target_high", "ro_enable", "ro_high_narrow", "ro_high_wide", "ro_low_narrow", "ro_low_wide",
    "slope_limit", "range_steep", "range_flat", "curve_steep", "curve_flat",
)

# Drawn cases by kind: pattern, count
DRAWN_KINDS = (
    ("greyh", "grey_ramp", 70),
    ("colourh", "colour_ramps", 50),
    ("greyv", "vertical_ramp", 30),
    ("greyd", "diagonal_ramp", 25),
    ("colourd", "diagonal_ramp", 25),
    ("hue", "hue_chart", 30),
    ("skin", "skin", 20),
    ("texture", "skin_texture", 10),
    ("diagonal", "diagonal", 10),
)
KIND_PATTERNS = {kind: pattern for kind, pattern, _ in DRAWN_KINDS}

# Steepest range table that the upload rule accepts, resolved by gen_tables.py --steepest-range
STEEPEST_RANGE = ["range_a=steepest", "range_sigma=0.5"]


def log_uniform(rng, low, high):
    return math.exp(rng.uniform(math.log(low), math.log(high)))


# Span of codes whose slope at its middle is a drawn rate, on a ramp whose level moves
# (high - low) / spread codes across the width. The span is kept 24 codes or wider and
# clear of black, and drawn again otherwise.
def draw_span(rng, width, spread):
    while True:
        rate = log_uniform(rng, LOWEST_SLOPE, STEEPEST_SLOPE)
        high = rng.randint(360, 940)
        ratio = rate * spread * (width - 1) / STEPS_PER_CODE
        length = ratio * (high - 64) / (1 + ratio / 2)
        low = round(high - length)
        if high - low >= 24 and low >= 72:
            return low, high


def horizontal_ramp(rng, width, spread, partial):
    if not partial:
        low, high, parameters = 64, 940, []
    else:
        low, high = draw_span(rng, width, spread)
        parameters = [f"low={low}", f"high={high}"]
    slope = ramp_slope(low, high, (width - 1) * spread + 1, (low + high) / 2)
    return parameters, f"{slope:.3f} steps a sample at code {(low + high) / 2:g}"


def vertical_ramp(rng, lines):
    while True:
        rate = log_uniform(rng, LOWEST_SLOPE, STEEPEST_SLOPE)
        stops = max(round(rate * (lines - 1) / 512, 4), 0.0001)
        top = round(rng.uniform(-2.0, 0.0), 2)
        if top - stops >= -9.0:
            slope = vertical_slope(stops, lines)
            return [f"stops={stops:g}", f"top={top:g}"], f"{slope:.3f} steps a quarter row"


def picture(rng, kind, width, height, partial):
    if kind in ("greyh", "colourh"):
        return horizontal_ramp(rng, width, 1, partial)
    if kind == "greyd":
        return horizontal_ramp(rng, width, 2, partial)
    if kind == "colourd":
        parameters, note = horizontal_ramp(rng, width, 2, partial)
        colour = [f"hue={rng.randrange(360)}", f"saturation={rng.uniform(0.2, 0.8):.2f}"]
        return parameters + colour, note
    if kind == "greyv":
        return vertical_ramp(rng, height)
    if kind == "texture":
        return ["texture=8"], ""
    return [], ""


def raster(rng, full):
    if full:
        return FULL_SIZE
    return rng.choice(REDUCED_WIDTHS), rng.choice(REDUCED_HEIGHTS)


def heldout_cases(corners):
    rng = random.Random(SEED)
    cases = []

    # Drawn cases, one in eight of each kind at full size
    for kind, pattern, count in DRAWN_KINDS:
        full_size = set(rng.sample(range(count), round(count / 8)))
        for index in range(count):
            transfer = ("pq", "hlg")[index % 2]
            width, height = raster(rng, index in full_size)
            partial = rng.random() < 2 / 3
            parameters, note = picture(rng, kind, width, height, partial)
            corner = "reset" if rng.random() < RESET_SHARE else rng.choice(DRAWN_CORNERS)
            registers = [] if corner == "reset" else corner_registers(corners, corner, transfer)
            cases.append((f"Drawn: {pattern}", kind, pattern, width, height, transfer, corner,
                          parameters + registers, note))

    # Corners that set the worst error, put in by rule and crossed with drawn ramps
    layout = [(kind, partial, False) for kind in ("greyh", "colourh") for partial in (False, True, True)]
    layout += [("greyd", True, False), ("greyv", True, True)]
    for corner in ("steepest", "slope_limit"):
        title = f"By rule: {corner.replace('_', ' ')} crossed with drawn ramps"
        for transfer in ("pq", "hlg"):
            registers = STEEPEST_RANGE if corner == "steepest" else corner_registers(corners, corner, transfer)
            for kind, partial, full in layout:
                width, height = raster(rng, full)
                parameters, note = picture(rng, kind, width, height, partial)
                cases.append((title, kind, KIND_PATTERNS[kind], width, height, transfer, corner,
                              parameters + registers, note))
    return cases


def heldout_rows(corners):
    rows = []
    group = None
    for index, case in enumerate(heldout_cases(corners), 1):
        title, kind, pattern, width, height, transfer, corner, parameters, note = case
        if title != group:
            rows.append(("group", title))
            group = title
        name = f"h{index:03d}_{kind}_{width}x{height}_{transfer}_{corner}"
        frames = ["frames=2"] if (width, height) == FULL_SIZE else []
        hlg = ["hlg=1"] if transfer == "hlg" else []
        rows.append((name, pattern, str(width), str(height), frames + parameters + hlg, note))
    return rows


HELDOUT_HEADER = (
    f"Generated by {GENERATOR} heldout from seed {SEED}. Change the generator, not this list.",
    "Held-out accuracy set, drawn before the fix of the horizontal residual is chosen. It is run",
    "only once that fix is frozen, by make -C model report-heldout, which replaces",
    "range_a=steepest with the gain that gen_tables.py --steepest-range gives.",
    "Slopes are in loop steps (1/128 stop) a half-resolution sample at mid-span, or a quarter",
    "row on a vertical ramp.",
)


def check_unlisted(rows, lists, sweep):
    widths, heights = set(), set()
    for path in sorted(lists.glob("*.txt")):
        if path.name in ("heldout.txt", "sweep.txt"):
            continue
        for _, _, width, height, _ in read_list(path):
            widths.add(width)
            heights.add(height)
    for row in case_rows(sweep):
        widths.add(int(row[2]))
        heights.add(int(row[3]))
    for name, _, width, height, _, _ in case_rows(rows):
        width, height = int(width), int(height)
        if (width, height) == FULL_SIZE:
            continue
        if width in widths or width % 64 == 0 or width % 8 or height in heights or height % 4:
            raise SystemExit(f"held-out case {name} is at a width or height of another case list")


def composition(rows):
    cases = case_rows(rows)
    print(f"{len(cases)} cases, seed {SEED}")
    classes = {
        "pattern": lambda row: row[1] + (" (colour)" if "saturation=" in " ".join(row[4]) else ""),
        "transfer": lambda row: "HLG" if "hlg=1" in row[4] else "PQ",
        "height": lambda row: "1920 x 1080" if row[3] == "1080" else "16 to 96 lines",
        "register corner": lambda row: row[0].split("_", 4)[4],
    }
    for title, key in classes.items():
        counts = collections.Counter(key(row) for row in cases)
        print(f"\n| {title.capitalize()} | Cases |\n|---|---|")
        for value, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
            print(f"| {value} | {count} |")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("set", choices=("sweep", "heldout", "all", "composition"))
    parser.add_argument("--lists", default=str(LISTS), help="case list folder, tests/cases by default")
    parser.add_argument("--check", action="store_true",
                        help="fail when a committed list differs from what the generator writes, and write nothing")
    arguments = parser.parse_args()

    lists = pathlib.Path(arguments.lists)
    corners = register_corners(lists / "corners.txt")
    sweep = sweep_rows(corners)
    heldout = heldout_rows(corners)
    check_unlisted(heldout, lists, sweep)
    if arguments.set == "composition":
        composition(heldout)
        return 0

    outputs = {"sweep": render(SWEEP_HEADER, sweep), "heldout": render(HELDOUT_HEADER, heldout)}
    names = list(outputs) if arguments.set == "all" else [arguments.set]
    names_seen = [row[0] for row in case_rows(sweep) + case_rows(heldout)]
    if len(set(names_seen)) != len(names_seen) or any("." in name for name in names_seen):
        raise SystemExit("case names must be unique and hold no dot")

    stale = []
    for name in names:
        path = lists / f"{name}.txt"
        if arguments.check:
            if not path.exists() or path.read_text() != outputs[name]:
                stale.append(str(path))
        else:
            path.write_text(outputs[name])
    if stale:
        print("case lists differ from the generator: " + ", ".join(stale), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
