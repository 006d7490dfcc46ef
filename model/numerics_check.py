#!/usr/bin/env python3
"""Second implementation of doc/numerics.rst, compared bit for bit with the C++ model traces."""

import argparse
import pathlib
import sys


def read_table(path, bits, signed):
    values = []
    for line in path.read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            value = int(line, 16)
            if signed and value >> (bits - 1):
                value -= 1 << bits
            values.append(value)
    return values


def rnd(a, n):
    return (a + (1 << (n - 1))) >> n


def tz(a, n):
    return -(-a >> n) if a < 0 else a >> n


def held(value, shift, hold):
    magnitude = min((abs(value) + (1 << (shift - 1)) - 1) >> shift, hold)
    return -magnitude if value < 0 else magnitude


def clamp(a, lo, hi):
    return min(max(a, lo), hi)


def lz1(a):
    return a.bit_length() - 1


def sext16(a):
    a &= 0xFFFF
    return a - 0x10000 if a & 0x8000 else a


def normalize(s, offset):
    if s <= 0:
        return 0
    p = lz1(s)
    m = rnd(s, p - 10) if p > 10 else s << (10 - p)
    if m == 2048:
        m, p = 1024, p + 1
    e = offset + p
    if e <= 0:
        return 0
    if e >= 32:
        return 0x7FFF
    return (e << 10) | (m - 1024)


def fields(value):
    return (value >> 10) & 31, value & 1023


class Numerics:
    def __init__(self, table_dir, stated=None):
        t = pathlib.Path(table_dir)
        stated = stated or {}
        self.bt1886 = read_table(t / "bt1886_lf15.hex", 15, False)
        self.log2 = read_table(t / "log2_frac.hex", 10, False)
        self.exp2 = read_table(t / "exp2_frac.hex", 10, False)
        self.recip = read_table(t / "recip.hex", 12, False)
        self.pq = read_table(t / "pq_encode.hex", 17, False)
        self.hlg = read_table(t / "hlg_encode.hex", 17, False)
        self.phi = read_table(stated.get("phi", t / "phi_default.hex"), 12, True)
        entry = lambda k: self.phi[k + 1024] if -1024 <= k < 1024 else 0
        self.fine = {}
        for s in range(-256, 256):
            k, f = s >> 3, s & 7
            self.fine[s] = held((8 - f) * entry(k) + f * entry(k + 1), 3, max(abs(s) - 1, 0))
        self.coarse = [8 * held(entry(k) + entry(k + 1), 4, max(abs(k) - 1, 0)) for k in range(-1024, 1024)]
        self.curve = read_table(stated.get("curve", t / "curve_default.hex"), 16, True)
        rolloff = read_table(t / "rolloff.hex", 18, False)
        self.rise = [word >> 12 for word in rolloff[:512]]
        self.value = [word & 4095 for word in rolloff[:512]]
        self.inverse_rise = [word >> 12 for word in rolloff[512:]]
        self.inverse_value = [word & 4095 for word in rolloff[512:]]

    def range_rule_broken(self):
        for i, value in enumerate(self.phi):
            d = abs(i - 1024)
            allowed = 0 if d == 0 or d > 576 else min(8 * d - 1, 1536)
            if abs(value) > allowed or (i and value - self.phi[i - 1] > 7):
                return i - 1024
        return None

    # Linearize
    def inverse_transfer(self, x):
        i, f = x >> 3, x & 7
        lo, hi = self.bt1886[i], self.bt1886[min(i + 1, 1023)]
        if hi == 0:
            return 0
        e_lo, m_lo = fields(lo)
        e_hi, m_hi = fields(hi)
        a_lo = ((1024 + m_lo) << 4) >> (e_hi - e_lo) if lo else 0
        a_hi = (1024 + m_hi) << 4
        return normalize(a_lo * (8 - f) + a_hi * f, e_hi - 17)

    def linearize(self, y, cb, cr):
        y, u, v = y - 64, cb - 512, cr - 512
        sums = (4096 * y + 6306 * v, 4096 * y - 750 * u - 1875 * v, 4096 * y + 7431 * u)
        rgb = [self.inverse_transfer(clamp(rnd(s, 9), 0, 8184)) for s in sums]
        return rgb, self.log_luminance(self.luminance(rgb))

    @staticmethod
    def aligned(value, top):
        e, m = fields(value)
        return ((1024 + m) << 2) >> (top - e) if e else 0

    def luminance(self, rgb):
        top = max(fields(c)[0] for c in rgb)
        if top == 0:
            return 0
        a = [self.aligned(c, top) for c in rgb]
        return normalize(3483 * a[0] + 11718 * a[1] + 1183 * a[2], top - 26)

    def log_luminance(self, y):
        e, m = fields(y)
        return -25600 if e == 0 else ((e - 25) << 10) + self.log2[m]

    # Highlight statistics
    @staticmethod
    def statistics(logy, hl_fraction, knee_min, knee_max):
        histogram = [0] * 64
        for value in logy:
            histogram[clamp((value + 14336) >> 8, 0, 63)] += 1
        n = len(logy)
        threshold = (n * hl_fraction) >> 16
        above, k = 0, 63
        for bin_index in range(63, -1, -1):
            above += histogram[bin_index]
            if above >= threshold:
                k = bin_index
                break
        knee = clamp(-14336 + 256 * k, sext16(knee_min), sext16(knee_max))
        return histogram, knee, max(logy), sum(logy) // n

    # Base layer
    def residual(self, s):
        return self.fine[s] if -256 <= s < 256 else self.coarse[(s >> 3) + 1024]

    def passes(self, z):
        count = len(z)
        out_c, out_a = [0] * count, [0] * count
        e = 0
        for n in range(count):
            e = self.residual(clamp(z[n] - (z[n - 1] if n else z[0]), -6656, 6655) + e)
            out_c[n] = z[n] - e
        e = 0
        for n in range(count - 1, -1, -1):
            e = self.residual(clamp(z[n] - (z[n + 1] if n < count - 1 else z[count - 1]), -6656, 6655) + e)
            out_a[n] = z[n] - e
        return [(c + a + 1) >> 1 for c, a in zip(out_c, out_a)]

    def base_layer(self, logy, width, height):
        quarter_width, rows = width // 4, height // 4
        h_rows = []
        for r in range(height):
            line = logy[r * width:(r + 1) * width]
            z = [(line[2 * n] + line[2 * n + 1] + 1) >> 1 for n in range(width // 2)]
            h_rows.append(self.passes(z))
        words = [0] * (rows * quarter_width)
        for j in range(quarter_width):
            v, q_prev = 0, None
            for i in range(rows):
                q = (sum(h_rows[4 * i + r][2 * j] + h_rows[4 * i + r][2 * j + 1] for r in range(4)) + 4) >> 3
                dv = q - (q_prev if i else q)
                s = 8 * clamp(dv, -6152, 6152) + (v if i else 0)
                k, f = s >> 6, s & 63
                t = 64 * self.phi[k + 1024] + f * (self.phi[k + 1025] - self.phi[k + 1024])
                v = tz(t, 3)
                q_prev = q
                words[i * quarter_width + j] = q - rnd(v, 3)
        return words

    @staticmethod
    def upsample(words, width, height, r, c):
        quarter_width, rows = width // 4, height // 4
        pr, pc = 2 * r - 3, 2 * c - 3
        i0, fy, j0, fx = pr >> 3, pr & 7, pc >> 3, pc & 7

        def b(i, j):
            return words[clamp(i, 0, rows - 1) * quarter_width + clamp(j, 0, quarter_width - 1)]

        total = ((8 - fx) * (8 - fy) * b(i0, j0) + fx * (8 - fy) * b(i0, j0 + 1) +
                 (8 - fx) * fy * b(i0 + 1, j0) + fx * fy * b(i0 + 1, j0 + 1))
        return (total + 32) >> 6

    # Tone expansion
    @staticmethod
    def stored(registers):
        peak = clamp(sext16(registers["output_peak"]), -2048, 5757)
        width = min(registers["rolloff_width"] & 7, 5)
        return registers["control"] & 0x1F, peak, width

    def rolloff_setup(self, registers):
        control, output_peak, w = self.stored(registers)
        on, hlg = bool(control & 16), bool(control & 2)
        transfer_peak = 2356 if hlg else 5757
        p = min(output_peak, transfer_peak)
        s = p - (128 << w)
        target = sext16(registers["target_peak"])
        tm = min(target, p - (8 << w))
        if not on or tm <= s:
            aim = target
        else:
            y = (tm - s) << (9 - w)
            j, frac = y >> 7, y & 127
            x = 128 * self.inverse_value[j] + self.inverse_rise[j] * frac
            aim = s + rnd(x << w, 11)
        pg = p if on else transfer_peak
        ceiling = (((pg >> 10) + 25) << 10) | self.exp2[pg & 1023]
        return {"on": on, "hlg": hlg, "ceiling": p, "start": s, "width": w, "aim": aim, "lf15": ceiling}

    def rolloff(self, out, setup):
        if not setup["on"]:
            return out
        s, w = setup["start"], setup["width"]
        u = out - s
        if u <= 0:
            return out
        if u >= 512 << w:
            i, t = 511, 32
        else:
            i, t = u >> w, (u << (5 - w)) & 31
        v = 32 * self.value[i] + self.rise[i] * t
        return s + rnd(v << w, 10)

    @staticmethod
    def tone_setup(valid, knee, peak, registers, aim):
        if not valid:
            knee, peak = sext16(registers["knee_default"]), 0
        num = max(aim - peak, 0)
        den = max(peak - knee, 1024)
        return knee, min(num * 1024 // den, 3072)

    def tone_gain(self, logy, base, base_ok, knee, slope, registers, setup):
        b = base if base_ok else logy
        d = logy - b
        u = clamp(b - knee + 8192, 0, 16368)
        idx, frac = u >> 4, u & 15
        c = self.curve[idx] + rnd((self.curve[min(idx + 1, 1023)] - self.curve[idx]) * frac, 4)
        boost = rnd(c * slope, 10)
        g = registers["contrast_gain"] & 0x3FF if registers["control"] & 4 else 256
        out = b + boost + rnd(g * d, 8)
        rolled = self.rolloff(out, setup)
        return clamp(rolled - logy, -32768, 32767), rolled != out

    def apply_gain(self, value, gain):
        e, m = fields(value)
        if e == 0:
            return 0
        k, f = gain >> 10, gain & 1023
        q = (1024 + m) * (1024 + self.exp2[f])
        if q >= 1 << 21:
            mant, e2 = rnd(q, 11), e + k + 1
        else:
            mant, e2 = rnd(q, 10), e + k
        if mant == 2048:
            mant, e2 = 1024, e2 + 1
        if e2 <= 0:
            return 0
        if e2 >= 32:
            return 0x7FFF
        return (e2 << 10) | (mant - 1024)

    # Gamut expansion and encode
    def quotient(self, n, d):
        s = lz1(d)
        r = ((d << 10) >> s) - 1024
        return (n * self.recip[r] + (1 << (s + 1)) - 1) >> (s + 1)

    def gamut(self, rgb, registers, ceiling):
        top = max(fields(c)[0] for c in rgb)
        if top == 0:
            return [0, 0, 0]
        a = [self.aligned(c, top) for c in rgb]
        t = [rnd(10279 * a[0] + 5395 * a[1] + 710 * a[2], 14),
             rnd(1132 * a[0] + 15066 * a[1] + 186 * a[2], 14),
             rnd(269 * a[0] + 1442 * a[1] + 14673 * a[2], 14)]
        yn = rnd(4304 * t[0] + 11108 * t[1] + 972 * t[2], 14)
        hlg = registers["control"] & 2
        e_p, m_p = fields(ceiling)
        if top >= e_p:
            pa = ((1024 + m_p) << 2) >> (top - e_p)
        else:
            pa = min(((1024 + m_p) << 2) << (e_p - top), 1 << 15)
        cmin, cmax = min(t), max(t)
        kneg = self.quotient(yn, yn - cmin) if cmin < yn else 4095
        if pa >= 1 << 15 or cmax <= yn:
            kpos = 4095
        elif pa <= yn:
            kpos = 0
        else:
            kpos = self.quotient(pa - yn, cmax - yn)
        k = min(registers["chroma_gain"] & 0xFFF, kneg, kpos, 4095)
        table = self.hlg if hlg else self.pq
        encoded = []
        for tc in t:
            value = clamp(yn + rnd(k * (tc - yn), 10), 0, min(pa, (1 << 15) - 1))
            if value == 0:
                encoded.append(0)
                continue
            s = lz1(value)
            bn = s + top - 11
            if bn < 0:
                encoded.append(0)
                continue
            f_bits = (value << (17 - s)) & 0x1FFFF
            i = 32 * bn + (f_bits >> 12)
            f = (f_bits >> 4) & 255
            encoded.append(table[i] + rnd((table[min(i + 1, 1023)] - table[i]) * f, 8))
        return encoded

    @staticmethod
    def output_pair(e0, e1):
        def sums(e):
            return (58912 * e[0] + 152046 * e[1] + 13298 * e[2],
                    -32028 * e[0] - 82660 * e[1] + 114688 * e[2],
                    114688 * e[0] - 105464 * e[1] - 9224 * e[2])
        s0, s1 = sums(e0), sums(e1)
        return [clamp(64 + rnd(s0[0], 24), 4, 1019), clamp(64 + rnd(s1[0], 24), 4, 1019),
                clamp(512 + rnd(s0[1] + s1[1], 25), 4, 1019), clamp(512 + rnd(s0[2] + s1[2], 25), 4, 1019)]


def load(path, cast=int):
    return [[cast(word) for word in line.split()] for line in path.read_text().splitlines() if line.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("trace", help="directory written by itm_dump")
    parser.add_argument("--tables", default=str(pathlib.Path(__file__).resolve().parents[1] / "rtl" / "tables"))
    arguments = parser.parse_args()
    trace = pathlib.Path(arguments.trace)
    stated = {}
    if (trace / "tables.txt").exists():
        stated = {line.split()[0]: pathlib.Path(line.split()[1])
                  for line in (trace / "tables.txt").read_text().splitlines() if line.strip()}
    numerics = Numerics(arguments.tables, stated)
    broken = numerics.range_rule_broken()
    if broken is not None:
        print(f"numerics_check: range table breaks a rule at d = {broken}", file=sys.stderr)
        return 1

    width, height = load(trace / "geometry.txt")[0]
    registers = {line.split()[0]: int(line.split()[1]) for line in (trace / "registers.txt").read_text().splitlines()}
    pairs = load(trace / "input.txt")
    mismatches = {}

    def compare(stage, got, expected):
        if got != expected:
            mismatches[stage] = mismatches.get(stage, 0) + 1

    frames = sorted(int(p.name[1:].split("_")[0]) for p in trace.glob("f*_frame.txt"))
    if not frames:
        print("numerics_check: no frames in " + str(trace), file=sys.stderr)
        return 2
    stored_previous = None
    statistics_previous = None
    for frame in frames:
        prefix = f"f{frame}_"
        linear = load(trace / (prefix + "linear.txt"))
        base = [row[0] for row in load(trace / (prefix + "base.txt"))]
        toned = load(trace / (prefix + "toned.txt"))
        encoded = load(trace / (prefix + "encoded.txt"))
        stored = [sext16(row[0]) for row in load(trace / (prefix + "stored.txt"))]
        output = load(trace / (prefix + "output.txt"))
        base_ok = stored_previous is not None
        valid = statistics_previous is not None

        # 4:2:2 to 4:4:4 and linearize
        logy = []
        for row in range(height):
            line = pairs[row * width // 2:(row + 1) * width // 2]
            for k, (y0, y1, cb, cr) in enumerate(line):
                nxt = line[min(k + 1, len(line) - 1)]
                for y, u, v in ((y0, cb, cr), (y1, (cb + nxt[2] + 1) >> 1, (cr + nxt[3] + 1) >> 1)):
                    rgb, log_value = numerics.linearize(y, u, v)
                    compare("linearize", rgb + [log_value], linear[len(logy)])
                    logy.append(log_value)

        statistics = numerics.statistics(logy, registers["hl_fraction"], registers["knee_min"], registers["knee_max"])
        frame_words = load(trace / (prefix + "frame.txt"))[0]
        compare("statistics", [statistics[1], statistics[2], statistics[3]], frame_words[6:9])
        compare("histogram", statistics[0], [row[0] for row in load(trace / (prefix + "histogram.txt"))])
        compare("base layer", numerics.base_layer(logy, width, height), stored)

        setup = numerics.rolloff_setup(registers)
        knee, slope = numerics.tone_setup(valid, *(statistics_previous[1:3] if valid else (0, 0)), registers,
                                          setup["aim"])
        compare("tone setup", [knee, slope], frame_words[4:6])
        rolloff_words = load(trace / (prefix + "rolloff.txt"))[0]
        compare("roll-off setup", [int(setup["on"]), int(setup["hlg"]), setup["ceiling"], setup["start"],
                                   setup["width"], setup["aim"], setup["lf15"], setup["lf15"]], rolloff_words[:8])
        rolled_count = 0
        for i in range(width * height):
            r, c = divmod(i, width)
            b = numerics.upsample(stored_previous, width, height, r, c) if base_ok else 0
            compare("upsampling", b, base[i])
            gain, rolled = numerics.tone_gain(logy[i], b, base_ok, knee, slope, registers, setup)
            rolled_count += rolled
            compare("tone", [numerics.apply_gain(v, gain) for v in linear[i][:3]], toned[i])
            compare("gamut", numerics.gamut(toned[i], registers, setup["lf15"]), encoded[i])
        compare("roll-off count", rolled_count, rolloff_words[8])
        for k in range(len(pairs)):
            compare("output", numerics.output_pair(encoded[2 * k], encoded[2 * k + 1]), output[k])

        stored_previous = stored
        statistics_previous = statistics

    checked = len(frames) * width * height
    if mismatches:
        for stage, count in mismatches.items():
            print(f"numerics_check: {stage}: {count} mismatches")
        return 1
    print(f"numerics_check: {trace.name}, {len(frames)} frames, {checked} pixels, every stage bit-exact")
    return 0


if __name__ == "__main__":
    sys.exit(main())
