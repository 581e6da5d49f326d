#!/usr/bin/env python3
# ============================================================================
# exact_cases.py: exact expected values for the reference model
# ============================================================================

import argparse
import bisect
import math
import random
from fractions import Fraction
from pathlib import Path

SUM_BITS = 46
SUM_MASK = (1 << SUM_BITS) - 1
SUM_UNIT = Fraction(1, 1 << 24)
WEIGHT_UNIT = Fraction(1, 1 << 10)
LARGEST_WEIGHT_SUM = 16 * 1023
CANONICAL_NAN = 0x7E00
LABEL_WIDTH = 32


# ============================================================================
# FP16 values
# ============================================================================

def fp16_value(bits):
    exponent = (bits >> 10) & 0x1F
    fraction = bits & 0x3FF
    if exponent == 31:
        return None
    if exponent == 0:
        magnitude = fraction * SUM_UNIT
    else:
        magnitude = Fraction(1024 + fraction) * Fraction(2) ** (exponent - 25)
    return -magnitude if bits & 0x8000 else magnitude


# Every finite positive pattern in value order. 65536 stands for infinity,
# so that rounding to nearest even overflows from 65520 upward.
FINITE_VALUES = [fp16_value(bits) for bits in range(0x7C00)] + [Fraction(65536)]
FINITE_PATTERNS = list(range(0x7C00)) + [0x7C00]


def fp16_round(value):
    magnitude = abs(value)
    if magnitude >= FINITE_VALUES[-1]:
        bits = 0x7C00
    else:
        above = bisect.bisect_left(FINITE_VALUES, magnitude)
        if FINITE_VALUES[above] == magnitude:
            bits = FINITE_PATTERNS[above]
        else:
            below = above - 1
            distance_below = magnitude - FINITE_VALUES[below]
            distance_above = FINITE_VALUES[above] - magnitude
            if distance_below < distance_above:
                bits = FINITE_PATTERNS[below]
            elif distance_above < distance_below:
                bits = FINITE_PATTERNS[above]
            elif FINITE_PATTERNS[below] % 2 == 0:
                bits = FINITE_PATTERNS[below]
            else:
                bits = FINITE_PATTERNS[above]
    return bits | 0x8000 if value < 0 else bits


# ============================================================================
# Expected results
# ============================================================================

def signed_sum(sum_bits):
    return sum_bits - (1 << SUM_BITS) if sum_bits >> (SUM_BITS - 1) else sum_bits


def expected_product(weight, color):
    value = fp16_value(color)
    if value is None:
        return 0
    exact = weight * WEIGHT_UNIT * value
    magnitude = math.floor(abs(exact) / SUM_UNIT)
    return (-magnitude if exact < 0 else magnitude) & SUM_MASK


def expected_normalize(sum_bits, weight_sum, nan):
    if nan:
        return CANONICAL_NAN
    if weight_sum == 0:
        return 0x0000
    total = signed_sum(sum_bits)
    if total == 0:
        return 0x0000
    return fp16_round(total * SUM_UNIT / (weight_sum * WEIGHT_UNIT))


def not_finite(color):
    return int((color >> 10) & 0x1F == 31)


# ============================================================================
# Normalize cases
# ============================================================================

def sum_for(quotient, weight_sum):
    """Sum whose quotient by weight_sum is exactly quotient, or None."""
    exact = quotient * weight_sum * WEIGHT_UNIT / SUM_UNIT
    return exact.numerator if exact.denominator == 1 else None


class NormalizeCases:
    def __init__(self):
        self.lines = []

    def add(self, label, total, weight_sum, nan=0):
        sum_bits = total & SUM_MASK
        expected = expected_normalize(sum_bits, weight_sum, nan)
        self.lines.append(f"{label:<{LABEL_WIDTH}} {sum_bits:012x} {weight_sum:04x} {nan:x} {expected:04x}")

    def add_both_signs(self, label, total, weight_sum):
        self.add(f"{label}_pos", total, weight_sum)
        self.add(f"{label}_neg", -total, weight_sum)

    def add_around(self, label, quotient, weight_sum, both_signs=True):
        """The exact sum and its neighbours one LSB below and above."""
        total = sum_for(quotient, weight_sum)
        if total is None:
            return
        for offset, suffix in ((-1, "lo"), (0, "at"), (1, "hi")):
            if both_signs:
                self.add_both_signs(f"{label}_{suffix}", total + offset, weight_sum)
            else:
                self.add(f"{label}_{suffix}", total + offset, weight_sum)


def normalize_cases(generator):
    cases = NormalizeCases()

    # Known values
    cases.add("one_over_one", 1 << 24, 1024)
    cases.add("three_over_two", 3 << 24, 2048)
    cases.add("one_over_three", 1 << 24, 3072)
    cases.add("minus_two_over_one", -(2 << 24), 1024)

    # Exact powers of two, every exponent
    for exponent in range(-24, 16):
        for weight_sum in (1, 1024, 2048, 16368):
            total = sum_for(Fraction(2) ** exponent, weight_sum)
            if total is not None:
                cases.add_both_signs(f"power_e{exponent}_w{weight_sum}", total, weight_sum)

    # Ties and half-ulp neighbours, every normal exponent
    for exponent in range(-14, 16):
        ulp = Fraction(2) ** (exponent - 10)
        for significand, kind in ((1024, "even"), (1025, "odd"), (2046, "top_even"), (2047, "top_odd")):
            quotient = (significand + Fraction(1, 2)) * ulp
            if quotient > 65504:
                continue
            top = kind.startswith("top")
            cases.add_around(f"tie_{kind}_e{exponent}_w8192", quotient, 8192, both_signs=not top)
            if not top:
                cases.add_around(f"tie_{kind}_e{exponent}_w1", quotient, 1, both_signs=False)
                cases.add_around(f"tie_{kind}_e{exponent}_w16368", quotient, 16368, both_signs=False)

    # Subnormal results
    for significand in (1, 2, 3, 255, 256, 511, 512, 1022, 1023):
        for weight_sum in (2048, 1024):
            total = sum_for(significand * SUM_UNIT, weight_sum)
            cases.add_both_signs(f"subnormal_m{significand}_w{weight_sum}", total, weight_sum)
    for significand in (0, 1, 2, 3, 510, 511, 1022, 1023):
        quotient = (significand + Fraction(1, 2)) * SUM_UNIT
        cases.add_around(f"tie_subnormal_m{significand}", quotient, 8192)

    # Around the smallest subnormal
    for weight_sum in (2048, 4096, 8192, 16368):
        for numerator, denominator in ((1, 4), (1, 2), (3, 4), (1, 1), (5, 4), (3, 2), (7, 4)):
            quotient = Fraction(numerator, denominator) * SUM_UNIT
            label = f"smallest_{numerator}_{denominator}_w{weight_sum}"
            total = sum_for(quotient, weight_sum)
            if total is not None:
                cases.add_both_signs(label, total, weight_sum)
            else:
                nearest = round(quotient * weight_sum * WEIGHT_UNIT / SUM_UNIT)
                cases.add_both_signs(label, nearest, weight_sum)

    # Normal and subnormal boundary
    boundary = Fraction(2) ** -14
    for weight_sum in (2048, 8192):
        for offset, suffix in ((0, "at"), (-SUM_UNIT, "below_1"), (-SUM_UNIT / 2, "below_half"),
                               (-SUM_UNIT / 4, "below_quarter"), (SUM_UNIT / 4, "above_quarter"),
                               (SUM_UNIT / 2, "above_half"), (SUM_UNIT, "above_1")):
            total = sum_for(boundary + offset, weight_sum)
            if total is not None:
                cases.add_both_signs(f"boundary_{suffix}_w{weight_sum}", total, weight_sum)

    # Smallest and largest weight sums
    for total in (1, 2, 3, 1 << 14, 65504 << 14, 1023, 1024, 1025):
        cases.add_both_signs(f"weight_one_s{total}", total, 1)
    for total in (1, 2, 1 << 10, 1 << 20, 16368 << 14, (16368 << 14) + 1, 16368 * 65504 << 14):
        cases.add_both_signs(f"weight_max_s{total}", total, LARGEST_WEIGHT_SUM)
    for weight_sum in (16369, 16383):
        cases.add_both_signs(f"weight_wide_w{weight_sum}", 12345678901, weight_sum)
        cases.add_both_signs(f"weight_wide_one_w{weight_sum}", weight_sum << 14, weight_sum)

    # Largest results
    for weight_sum in (1, 3, 1023, 1024, 4095, 16368):
        limit = weight_sum * 65504 << 14
        cases.add_both_signs(f"largest_w{weight_sum}", limit, weight_sum)
        cases.add_both_signs(f"largest_less_1_w{weight_sum}", limit - 1, weight_sum)
        cases.add_both_signs(f"tie_below_largest_w{weight_sum}", sum_for(Fraction(65488), weight_sum), weight_sum)
        cases.add_both_signs(f"above_tie_largest_w{weight_sum}", sum_for(Fraction(65496), weight_sum), weight_sum)

    # Outside the legal range
    for weight_sum in (1, 1024, 16368):
        for quotient, suffix in ((Fraction(65519), "65519"), (Fraction(65520), "65520"),
                                 (Fraction(65536), "65536"), (Fraction(70000), "70000")):
            cases.add_both_signs(f"beyond_{suffix}_w{weight_sum}", sum_for(quotient, weight_sum), weight_sum)
    cases.add("beyond_most_positive", (1 << 45) - 1, 1)
    cases.add("beyond_most_negative", 1 << 45, 1)

    # Special cases
    for total, weight_sum in ((0, 1024), (1 << 24, 1024), (-(1 << 24), 1024), (0, 0), (12345, 0),
                              ((1 << 45) - 1, 16368), (1 << 45, 1), (1, 1)):
        cases.add(f"nan_s{total & SUM_MASK:x}_w{weight_sum}", total, weight_sum, nan=1)
    for total in (1, -1, 1 << 24, -(1 << 24), (1 << 45) - 1, -(1 << 45)):
        cases.add(f"weight_zero_s{total & SUM_MASK:x}", total, 0)
    for weight_sum in (1, 2, 1024, 16368, 16383):
        cases.add(f"sum_zero_w{weight_sum}", 0, weight_sum)

    # Seeded random, uniform over the legal range
    for index in range(150):
        weight_sum = generator.randint(1, LARGEST_WEIGHT_SUM)
        limit = weight_sum * 65504 << 14
        cases.add(f"random_uniform_{index}", generator.randint(-limit, limit), weight_sum)

    # Seeded random, every result exponent
    for index in range(200):
        weight_sum = generator.randint(1, LARGEST_WEIGHT_SUM)
        exponent = generator.randint(-26, 15)
        quotient = Fraction(generator.randint(1 << 20, (1 << 21) - 1), 1 << 20) * Fraction(2) ** exponent
        limit = weight_sum * 65504 << 14
        total = min(max(round(quotient * weight_sum * WEIGHT_UNIT / SUM_UNIT), 1), limit)
        sign = generator.choice((1, -1))
        cases.add(f"random_scaled_{index}", sign * total, weight_sum)

    # Seeded random, ties and their neighbours
    for index in range(100):
        weight_sum = generator.choice((2048, 4096, 6144, 8192, 10240, 12288, 14336))
        exponent = generator.randint(-14, 15)
        significand = generator.randint(1024 if exponent > -14 else 0, 2046 if exponent == 15 else 2047)
        quotient = (significand + Fraction(1, 2)) * Fraction(2) ** (exponent - 10)
        total = sum_for(quotient, weight_sum) + generator.choice((-1, 0, 0, 1))
        sign = generator.choice((1, -1))
        cases.add(f"random_tie_{index}", sign * total, weight_sum)

    return cases.lines


# ============================================================================
# Product cases
# ============================================================================

def product_line(label, weight, color):
    expected = expected_product(weight, color)
    return f"{label:<{LABEL_WIDTH}} {weight:03x} {color:04x} {expected:012x} {not_finite(color):x}"


def product_cases(generator):
    lines = []

    special_colors = (
        ("plus_zero", 0x0000), ("minus_zero", 0x8000),
        ("plus_one", 0x3C00), ("minus_one", 0xBC00),
        ("plus_largest", 0x7BFF), ("minus_largest", 0xFBFF),
        ("plus_smallest", 0x0001), ("minus_smallest", 0x8001),
        ("plus_subnormal_max", 0x03FF), ("minus_subnormal_max", 0x83FF),
        ("plus_subnormal_half", 0x0200), ("minus_subnormal_odd", 0x8155),
        ("plus_normal_min", 0x0400), ("minus_normal_min", 0x8400),
        ("plus_third", 0x3555), ("minus_odd", 0xC7FF),
        ("plus_infinity", 0x7C00), ("minus_infinity", 0xFC00),
        ("quiet_nan", 0x7E00), ("signal_nan", 0x7C01),
        ("minus_nan", 0xFE00), ("all_ones_nan", 0xFFFF),
    )
    special_weights = (0, 1, 2, 3, 511, 512, 1021, 1022, 1023)
    for name, color in special_colors:
        for weight in special_weights:
            lines.append(product_line(f"{name}_w{weight}", weight, color))

    # Every exponent field, both signs
    for exponent in range(32):
        for fraction in (0x000, 0x001, 0x3FF):
            for sign in (0, 1):
                color = sign << 15 | exponent << 10 | fraction
                for weight in (1, 1023):
                    lines.append(product_line(f"exponent_{exponent}_f{fraction:x}_{'neg' if sign else 'pos'}_w{weight}",
                                              weight, color))

    # Seeded random
    for index in range(200):
        lines.append(product_line(f"random_{index}", generator.randint(0, 1023), generator.randint(0, 0xFFFF)))
    for index in range(30):
        color = generator.randint(0, 1) << 15 | generator.randint(0, 0x3FF)
        lines.append(product_line(f"random_subnormal_{index}", generator.randint(0, 1023), color))

    return lines


# ============================================================================
# Request cases
# ============================================================================

def random_color(generator):
    roll = generator.random()
    if roll < 0.02:
        return generator.choice((0x7C00, 0xFC00, 0x7E00, 0x7D55))
    if roll < 0.10:
        return generator.randint(0, 1) << 15 | generator.randint(0, 0x3FF)
    return generator.randint(0, 1) << 15 | generator.randint(0, 30) << 10 | generator.randint(0, 0x3FF)


def request_line(label, tag, probes):
    sums = [0, 0, 0, 0]
    nan_flags = [0, 0, 0, 0]
    weight_sum = 0
    for weight, color in probes:
        weight_sum += weight
        for channel in range(4):
            channel_color = (color >> (16 * channel)) & 0xFFFF
            sums[channel] = (sums[channel] + expected_product(weight, channel_color)) & SUM_MASK
            nan_flags[channel] |= not_finite(channel_color)
    texel = 0
    for channel in range(4):
        texel |= expected_normalize(sums[channel], weight_sum & 0x3FFF, nan_flags[channel]) << (16 * channel)
    fields = " ".join(f"{weight:03x} {color:016x}" for weight, color in probes)
    return f"{label:<{LABEL_WIDTH}} {tag:04x} {len(probes):02x} {fields} {texel:016x}"


def request_cases(generator):
    lines = []

    largest = 0x7BFF_7BFF_7BFF_7BFF
    lines.append(request_line("largest_16", 0x0001, [(1023, largest)] * 16))
    lines.append(request_line("most_negative_16", 0x0002, [(1023, 0xFBFF_FBFF_FBFF_FBFF)] * 16))
    lines.append(request_line("mixed_sign_16", 0x0003, [(1023, 0xFBFF_7BFF_FBFF_7BFF)] * 16))
    lines.append(request_line("weights_zero", 0x0004, [(0, 0x3C00_3C00_3C00_3C00)] * 3))
    lines.append(request_line("single_one", 0x0005, [(1023, 0x3C00_3C00_3C00_3C00)]))
    lines.append(request_line("nan_one_channel", 0x0006, [(512, 0x3C00_7E00_3C00_3C00), (512, 0x4000_4000_4000_4000)]))
    lines.append(request_line("infinity_channels", 0x0007, [(100, 0x7C00_3C00_FC00_3C00), (0, 0x3C00_3C00_3C00_7C01)]))
    lines.append(request_line("cancel_to_zero", 0x0008, [(300, 0x3C00_BC00_4000_0001), (300, 0xBC00_3C00_C000_8001)]))
    lines.append(request_line("subnormal_sums", 0x0009, [(1, 0x0001_8001_03FF_83FF)] * 5))
    lines.append(request_line("channel_order", 0x000A, [(1023, 0x3C00_4000_4200_4400)]))

    for index in range(100):
        count = generator.randint(1, 16)
        probes = [(generator.randint(0, 1023), sum(random_color(generator) << (16 * channel) for channel in range(4)))
                  for _ in range(count)]
        lines.append(request_line(f"random_{index}", generator.randint(0, 0xFFFF), probes))

    return lines


# ============================================================================
# Output
# ============================================================================

def write_cases(path, columns, lines):
    header = f"# Generated by scripts/exact_cases.py, do not edit.\n# {columns}\n"
    path.write_text(header + "\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the exact case files of the reference model.")
    parser.add_argument("--output", type=Path, default=Path(__file__).resolve().parent.parent / "tests" / "cases")
    arguments = parser.parse_args()
    arguments.output.mkdir(parents=True, exist_ok=True)

    generator = random.Random(1)
    write_cases(arguments.output / "normalize_cases.txt",
                "label sum weight_sum nan expected", normalize_cases(generator))
    write_cases(arguments.output / "product_cases.txt",
                "label weight color expected not_finite", product_cases(generator))
    write_cases(arguments.output / "request_cases.txt",
                "label tag count (weight color) x count expected_texel", request_cases(generator))


if __name__ == "__main__":
    main()
