#!/usr/bin/env python3
"""Write the lane test vectors, tests/cases/fp32_add_vectors.txt."""

import argparse
import pathlib

import numpy as np

SIGN = 0x8000_0000
QUIET_NAN = 0x7FC0_0000
POSITIVE_INFINITY = 0x7F80_0000
MAX_NORMAL = 0x7F7F_FFFF
MIN_NORMAL = 0x0080_0000

HEADER = """\
# FP32 add vectors for the lane testbench, written by tests/lane/gen_vectors.py (do not edit).
# One update a line: gap zero forward store mask bank operand element expected
# gap is the number of idle cycles before the update enters R. forward is 0 for the read
# data, 1 for W, 2 for P1 and 3 for P2. operand is the line's old value, which the testbench
# drives on the read data of the given bank only when zero and forward are both 0.
"""


def flush_subnormal(bits):
    bits = np.asarray(bits, dtype=np.uint32)
    subnormal = (bits & 0x7F80_0000) == 0
    return np.where(subnormal, bits & SIGN, bits).astype(np.uint32)


def fp32_add(operand, element):
    """Engine add: RNE, subnormal inputs and results flushed, one quiet NaN."""
    left = flush_subnormal(operand).view(np.float32)
    right = flush_subnormal(element).view(np.float32)
    with np.errstate(over="ignore", invalid="ignore"):
        total = (left + right).astype(np.float32)
    bits = flush_subnormal(total.view(np.uint32))
    nan = np.isnan(total)
    return np.where(nan, np.uint32(QUIET_NAN), bits).astype(np.uint32)


def pack(sign, exponent, fraction):
    return (sign << 31) | (max(exponent, 0) << 23) | fraction


def directed_pairs(generator):
    pairs = []
    zeros = [0x0000_0000, SIGN]
    infinities = [POSITIVE_INFINITY, POSITIVE_INFINITY | SIGN]
    nans = [QUIET_NAN, 0x7F80_0001, 0xFFC0_0000, 0x7FFF_FFFF, 0xFFBF_FFFF]
    subnormals = [0x0000_0001, 0x007F_FFFF, 0x8000_0001, 0x807F_FFFF, 0x0040_0000]
    normals = [0x3F80_0000, 0xBF80_0000, 0x4049_0FDB, 0xC2F6_E979, MIN_NORMAL, MIN_NORMAL | SIGN,
               MAX_NORMAL, MAX_NORMAL | SIGN, 0x0080_0001, 0x3400_0000]
    specials = zeros + infinities + nans + subnormals + normals

    # Every class against every class
    for operand in specials:
        for element in specials:
            pairs.append((operand, element))

    # Overflow at the largest exponent
    half_ulp_of_max = pack(0, 254 - 24, 0)
    for sign in (0, 1):
        top = MAX_NORMAL | (sign << 31)
        pairs.append((top, top))
        pairs.append((top, half_ulp_of_max | (sign << 31)))
        pairs.append((top, (half_ulp_of_max - 1) | (sign << 31)))
        pairs.append((top, (half_ulp_of_max + 1) | (sign << 31)))
        pairs.append((top, pack(sign, 253, 0)))
        pairs.append((pack(sign, 254, 0), pack(sign, 254, 0)))

    # Exact cancellation
    for _ in range(200):
        value = int(generator.integers(MIN_NORMAL, POSITIVE_INFINITY))
        pairs.append((value, value | SIGN))
        pairs.append((value | SIGN, value))

    # Results below the smallest normal, and results exactly at it
    for fraction in (1, 2, 0x40_0000, 0x7F_FFFF):
        for sign in (0, 1):
            larger = pack(sign, 1, fraction)
            pairs.append((larger, pack(1 - sign, 1, 0)))
            pairs.append((pack(1 - sign, 1, 0), larger))
            pairs.append((larger, pack(1 - sign, 1, fraction - 1)))
    pairs.append((pack(0, 2, 0), pack(1, 1, 0)))
    pairs.append((pack(1, 2, 0), pack(0, 1, 0)))
    pairs.append((pack(0, 2, 1), pack(1, 1, 1)))

    # Subnormal inputs against normals
    for subnormal in subnormals:
        for _ in range(8):
            value = int(generator.integers(0, 1 << 32))
            pairs.append((subnormal, value))
            pairs.append((value, subnormal))

    # Every alignment distance, adding and subtracting, in both orders
    for distance in list(range(0, 41)) + [60, 100, 127, 200, 253]:
        for _ in range(24):
            large_exponent = int(generator.integers(distance + 1, 255)) if distance < 253 else 254
            small_exponent = large_exponent - distance
            large = pack(int(generator.integers(0, 2)), large_exponent, int(generator.integers(0, 1 << 23)))
            small = pack(int(generator.integers(0, 2)), small_exponent, int(generator.integers(0, 1 << 23)))
            pairs.append((large, small))
            pairs.append((small, large))

    # Ties to even
    for exponent in (1, 100, 127, 200, 253):
        for fraction in (0, 1, 2, 3, 0x7F_FFFE, 0x7F_FFFF):
            for sign in (0, 1):
                large = pack(sign, exponent, fraction)
                half_ulp = pack(sign, exponent - 24, 0) if exponent > 24 else None
                if half_ulp is not None:
                    pairs.append((large, half_ulp))
                    pairs.append((half_ulp, large))
                    pairs.append((large, half_ulp ^ SIGN))
                    pairs.append((large, pack(sign, exponent - 24, 1)))
                    pairs.append((large, pack(sign, exponent - 25, 0)))
                pairs.append((large, pack(sign, exponent - 1, 1)))
                pairs.append((large, pack(sign, exponent - 2, 3)))
                pairs.append((large, pack(1 - sign, exponent - 1, 1)))

    # Carries into the exponent
    for exponent in (1, 50, 127, 200, 253, 254):
        for sign in (0, 1):
            all_ones = pack(sign, exponent, 0x7F_FFFF)
            pairs.append((all_ones, all_ones))
            pairs.append((all_ones, pack(sign, max(exponent - 23, 1), 0)))
            pairs.append((all_ones, pack(sign, max(exponent - 24, 1), 0)))
            pairs.append((pack(sign, exponent, 0x40_0000), pack(sign, exponent, 0x40_0000)))
            pairs.append((pack(sign, exponent, 1), pack(sign, exponent, 0x7F_FFFF)))
    return pairs


def random_pairs(generator, count):
    near = count // 2
    wide = count // 4
    raw = count - near - wide
    exponents = generator.integers(1, 255, size=near)
    offsets = generator.integers(-3, 4, size=near)
    other = np.clip(exponents + offsets, 1, 254)
    signs = generator.integers(0, 2, size=(2, near))
    fractions = generator.integers(0, 1 << 23, size=(2, near))
    operands = [pack(int(signs[0, i]), int(exponents[i]), int(fractions[0, i])) for i in range(near)]
    elements = [pack(int(signs[1, i]), int(other[i]), int(fractions[1, i])) for i in range(near)]
    wide_exponents = generator.integers(1, 255, size=(2, wide))
    wide_signs = generator.integers(0, 2, size=(2, wide))
    wide_fractions = generator.integers(0, 1 << 23, size=(2, wide))
    for i in range(wide):
        operands.append(pack(int(wide_signs[0, i]), int(wide_exponents[0, i]), int(wide_fractions[0, i])))
        elements.append(pack(int(wide_signs[1, i]), int(wide_exponents[1, i]), int(wide_fractions[1, i])))
    raw_values = generator.integers(0, 1 << 32, size=(2, raw))
    operands += [int(value) for value in raw_values[0]]
    elements += [int(value) for value in raw_values[1]]
    return list(zip(operands, elements))


def add_lines(pairs):
    operands = np.array([pair[0] for pair in pairs], dtype=np.uint32)
    elements = np.array([pair[1] for pair in pairs], dtype=np.uint32)
    expected = fp32_add(operands, elements)
    for operand, element, result in zip(operands, elements, expected):
        yield (0, 0, 0, 0, 1, 0, int(operand), int(element), int(result))


def pick_value(generator, pool):
    if generator.random() < 0.3:
        return int(pool[generator.integers(0, len(pool))])
    return int(generator.integers(0, 1 << 32))


def control_lines(generator, count):
    """Dependent updates to a few lines, interleaved, with every forward distance."""
    pool = [0x0000_0000, SIGN, POSITIVE_INFINITY, POSITIVE_INFINITY | SIGN, QUIET_NAN, 0x7F80_0001,
            0x0000_0001, 0x807F_FFFF, MAX_NORMAL, MIN_NORMAL, 0x3F80_0000, 0xBF80_0000]
    line_count = 4
    line_value = [pick_value(generator, pool) for _ in range(line_count)]
    last_issue = [None] * line_count
    cycle = 0
    forward_of_distance = {3: 1, 4: 2, 5: 3}
    lines = []
    tally = {"forward": [0, 0, 0, 0], "zero": 0, "store": 0, "unmasked": 0}
    for _ in range(count):
        gap = 0
        if generator.random() < 0.15:
            gap = int(generator.integers(1, 4))
        while True:
            now = cycle + gap
            ready = [line for line in range(line_count)
                     if last_issue[line] is None or now - last_issue[line] >= 3]
            if ready:
                break
            gap += 1
        line = ready[generator.integers(0, len(ready))]
        cycle = now
        distance = None if last_issue[line] is None else now - last_issue[line]
        forward = forward_of_distance.get(distance, 0)
        zero = int(generator.random() < 0.1)
        store = int(generator.random() < 0.15)
        mask = int(generator.random() < 0.85)
        bank = int(generator.integers(0, 2))
        if zero and generator.random() < 0.5:
            forward = int(generator.integers(0, 4))
        operand = 0 if zero else line_value[line]
        element = pick_value(generator, pool)
        if not mask:
            result = operand
        elif store:
            result = element
        else:
            result = int(fp32_add([operand], [element])[0])
        lines.append((gap, zero, forward, store, mask, bank, operand, element, result))
        line_value[line] = result
        last_issue[line] = now
        cycle = now + 1
        tally["forward"][forward] += 1
        tally["zero"] += zero
        tally["store"] += store & mask
        tally["unmasked"] += 1 - mask
    return lines, tally


def main():
    root = pathlib.Path(__file__).resolve().parents[2]
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", default=root / "tests" / "cases" / "fp32_add_vectors.txt")
    parser.add_argument("--random", type=int, default=100_000)
    parser.add_argument("--control", type=int, default=6_000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    generator = np.random.default_rng(arguments.seed)
    directed = directed_pairs(generator)
    random = random_pairs(generator, arguments.random)
    lines = list(add_lines(directed + random))
    control, tally = control_lines(generator, arguments.control)
    lines += control

    with open(arguments.output, "w") as output:
        output.write(HEADER)
        for gap, zero, forward, store, mask, bank, operand, element, result in lines:
            output.write(f"{gap} {zero} {forward} {store} {mask} {bank} "
                         f"{operand:08x} {element:08x} {result:08x}\n")
    print(f"{len(directed)} directed, {len(random)} random, {len(control)} control updates "
          f"(forward {tally['forward']}, zero {tally['zero']}, store {tally['store']}, "
          f"unmasked {tally['unmasked']})")


if __name__ == "__main__":
    main()
