"""Random child-test vectors from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model.formats import Child, Node, Ray, hex_line  # noqa: E402
from model.generate import crafted_node, random_ray  # noqa: E402
from model.r19 import (R19_MAX, R19_MIN_NORMAL, R19_NEG_INF, R19_POS_INF, f32_bits,  # noqa: E402
                       f32_to_r19_down, f32_to_r19_up, f32_value, is_inf, r19_value, rd19, ru19)
from model.slab import child_test, node_setup, plane_product, subtract  # noqa: E402

F32_POS_INF = 0x7F800000
F32_NEG_INF = 0xFF800000


def random_f32(rng, low_exponent=-150, high_exponent=129):
    """Any FP32 value but NaN, with zeros, subnormals and infinities well represented."""
    choice = rng.random()
    sign = rng.randrange(2) << 31
    if choice < 0.05:
        return sign
    if choice < 0.10:
        return sign | 0x7F800000
    if choice < 0.15:
        return sign | rng.randrange(1, 1 << 23)
    biased = max(1, min(254, rng.randrange(low_exponent, high_exponent) + 127))
    fraction = rng.choice((0, rng.randrange(1 << 23), (1 << 23) - 1, rng.randrange(1 << 10) << 13))
    return sign | biased << 23 | fraction


def near_f32(rng, bits):
    """A value close to the given one: equal, a few units apart, or of similar size."""
    if (bits >> 23) & 0xFF == 0xFF:
        return bits
    choice = rng.random()
    if choice < 0.3:
        return bits
    if choice < 0.7:
        moved = bits + rng.randrange(-40, 41)
        return moved if (moved >> 23) & 0xFF != 0xFF and moved >= 0 and moved < (1 << 32) else bits
    return (bits & 0xFF800000) | rng.randrange(1 << 23)


def grid_scale(rng, origin_bits, node_origin_bits):
    """A scale that puts the offset in the bounds range, or a random extreme one."""
    if rng.random() < 0.3:
        return rng.randrange(-128, 128)
    try:
        difference = abs(f32_value(origin_bits) - f32_value(node_origin_bits))
    except ValueError:
        return 0
    if isinstance(difference, float) or difference == 0:
        return rng.randrange(-20, 21)
    exponent = difference.numerator.bit_length() - difference.denominator.bit_length()
    return max(-128, min(127, exponent - rng.randrange(0, 9)))


def random_bounds(rng, node, ray, setups):
    bounds = []
    for axis in range(3):
        low, high = sorted(rng.randrange(256) for _ in range(2))
        if rng.random() < 0.3:
            low, high = high, low
        offset = r19_value(setups[axis].u_down)
        if rng.random() < 0.35 and not isinstance(offset, float) and 0 <= offset <= 255 \
                and offset.denominator == 1:
            if rng.random() < 0.5:
                low = int(offset)
            else:
                high = int(offset)
        bounds.extend((low, high))
    return tuple(bounds)


def random_case(rng):
    origin = tuple(random_f32(rng) if rng.random() < 0.3 else random_f32(rng, -20, 30) for _ in range(3))
    node_origin = tuple(near_f32(rng, value) if rng.random() < 0.6 else random_f32(rng) for value in origin)
    scale = tuple(grid_scale(rng, origin[axis], node_origin[axis]) for axis in range(3))
    inverse = tuple(random_f32(rng) if rng.random() < 0.4 else random_f32(rng, -10, 10) for _ in range(3))
    tmin = rng.choice((0, 0x80000000, F32_NEG_INF, random_f32(rng), f32_bits(rng.uniform(-5, 50))))
    tmax = rng.choice((F32_POS_INF, F32_NEG_INF, random_f32(rng), f32_bits(rng.uniform(0, 500))))
    sample_time = rng.randrange(1 << 16)
    time_base = max(0, sample_time - rng.randrange(0, 300)) if rng.random() < 0.7 else rng.randrange(1 << 16)
    time_scale = rng.choice((0, 1, 256, 0xFFFF, rng.randrange(1 << 16)))
    ray = Ray(origin, inverse, tmin, tmax, sample_time, 0)
    node = Node(node_origin, scale, time_base, time_scale)
    return node, ray


def exact_grid_case(rng):
    """Ray origins exactly on a child face, with zero or tiny directions."""
    node_origin = tuple(f32_bits(rng.uniform(-1000, 1000)) for _ in range(3))
    scale = tuple(rng.randrange(-6, 3) for _ in range(3))
    origin = []
    for axis in range(3):
        cell = rng.randrange(256)
        value = f32_value(node_origin[axis]) + cell * pow(2.0, scale[axis])
        origin.append(f32_bits(float(value)))
    inverse = tuple(rng.choice((F32_POS_INF, F32_NEG_INF, 0, 0x80000000, random_f32(rng, -5, 5)))
                    for _ in range(3))
    ray = Ray(tuple(origin), inverse, 0, rng.choice((F32_POS_INF, f32_bits(100.0))), rng.randrange(1 << 16), 0)
    node = Node(node_origin, scale, 0, 0xFFFF)
    return node, ray


def note_coverage(coverage, setups, child):
    """Count the corner cases that a child's arithmetic passes through."""
    for axis in range(3):
        setup = setups[axis]
        down, up = setup.u_down, setup.u_up
        coverage["offset inexact"] += int(down != up)
        coverage["offset underflow"] += int(R19_MIN_NORMAL in (up & 0x3FFFF, down & 0x3FFFF) and 0 in (up, down))
        coverage["offset overflow"] += int(R19_MAX in (up & 0x3FFFF, down & 0x3FFFF))
        coverage["offset undefined"] += int(down == R19_NEG_INF and up == R19_POS_INF)
        low = rd19(subtract(child.bounds[2 * axis], r19_value(up)))
        high = ru19(subtract(child.bounds[2 * axis + 1], r19_value(down)))
        coverage["difference zero"] += int(low == 0) + int(high == 0)
        coverage["difference overflow"] += int((low & 0x3FFFF) == R19_MAX) + int((high & 0x3FFFF) in (R19_MAX, 0x3FC00)
                                                                                 and not is_inf(r19_value(down)))
        for difference in (low, high):
            value = r19_value(difference)
            exact = plane_product(value, setup.step, True)
            if is_inf(exact) or exact == 0:
                coverage["product special"] += 1
                continue
            near, far = rd19(exact), ru19(exact)
            coverage["product inexact"] += int(near != far)
            coverage["product underflow"] += int(abs(exact) < pow(2.0, -126))
            coverage["product overflow"] += int(abs(exact) >= pow(2.0, 128))


def make(count, seed):
    rng = random.Random(seed)
    stimulus = []
    expected = []
    coverage = {key: 0 for key in ("offset inexact", "offset underflow", "offset overflow", "offset undefined",
                                   "difference zero", "difference overflow", "product special",
                                   "product inexact", "product underflow", "product overflow", "hit")}
    while len(stimulus) < count:
        choice = rng.random()
        if choice < 0.4:
            ray = random_ray(rng, 0)
            node = crafted_node(rng, ray, rng.randrange(5))
            if rng.random() < 0.3:
                ray.tmin = rng.choice((0x80000000, F32_NEG_INF, f32_bits(rng.uniform(-50, 50))))
        elif choice < 0.6:
            node, ray = exact_grid_case(rng)
        else:
            node, ray = random_case(rng)
        setups = node_setup(node, ray)
        slot = rng.randrange(8)
        header = node.header()
        for index in range(4):
            child = node.children[index]
            if choice >= 0.4:
                low_time = rng.randrange(256)
                child = Child(low_time, rng.randrange(low_time, 256) if rng.random() < 0.8 else rng.randrange(256),
                              random_bounds(rng, node, ray, setups), rng.randrange(1 << 32),
                              rng.choice((0, 1, 1, 2, 2, 2, 3, 0xFF)))
                if rng.random() < 0.6:
                    child.time_low, child.time_high = 0, 255
            result = child_test(node, child, ray, setups=setups)
            note_coverage(coverage, setups, child)
            coverage["hit"] += int(result.hit)
            ray_bits = ray.pack() & ((1 << 272) - 1)
            line = ray_bits << 264 | child.pack() << 160 | header << 8 | slot << 4 | index
            stimulus.append(hex_line(line, 536))
            outcome = int(result.hit) << 56 | int(result.leaf) << 52 | result.reference << 20 | result.entry
            expected.append(hex_line(outcome, 60))
    print("coverage: " + ", ".join("{} {}".format(key, value) for key, value in coverage.items()), flush=True)
    return stimulus, expected


def conversions(count, seed):
    """FP32 values with their RD19 and RU19 conversions."""
    rng = random.Random(seed + 1000)
    values = [0, 0x80000000, F32_POS_INF, F32_NEG_INF, 0x00000001, 0x807FFFFF, 0x00800000, 0x7F7FFFFF,
              0xFF7FFFFF, 0x7F7FE000, 0x7F7FE001, 0x3F800000, 0xBF800001]
    while len(values) < count:
        values.append(random_f32(rng))
    lines = []
    for bits in values:
        line = bits << 40 | f32_to_r19_down(bits) << 20 | f32_to_r19_up(bits)
        lines.append(hex_line(line, 72))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write child-test vectors.")
    parser.add_argument("--count", type=int, default=8000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", type=int, default=-1,
                        help="flip the lowest distance bit of this expectation, to see the bench fail")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    stimulus, expected = make(arguments.count, arguments.seed)
    if 0 <= arguments.corrupt < len(expected):
        expected[arguments.corrupt] = hex_line(int(expected[arguments.corrupt], 16) ^ 1, 60)
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "stimulus.hex"), "w") as handle:
        handle.write("".join(line + "\n" for line in stimulus))
    with open(os.path.join(arguments.out, "expected.hex"), "w") as handle:
        handle.write("".join(line + "\n" for line in expected))
    with open(os.path.join(arguments.out, "conversions.hex"), "w") as handle:
        handle.write("".join(line + "\n" for line in conversions(arguments.count // 2, arguments.seed)))
    print("wrote {} vectors to {}".format(len(stimulus), arguments.out), flush=True)


if __name__ == "__main__":
    main()
