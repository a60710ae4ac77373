"""Property checks of the reference model."""

import random
import sys
from fractions import Fraction

from .formats import (Child, Node, Ray, pack_completion, pack_leaf_candidate, pack_stack_entry,
                      unpack_completion, unpack_leaf_candidate, unpack_stack_entry)
from .r19 import (R19_MAX, R19_MIN_NORMAL, R19_POS_INF, f32_bits, is_inf, power_of_two, r19_key,
                  r19_value, rd19, ru19)
from .scene import exact_ray_hits_box, make_node
from .slab import CHILD_LEAF, child_test


def random_fraction(rng):
    magnitude = Fraction(rng.randrange(1, 1 << 40), 1 << 20) * power_of_two(rng.randrange(-150, 150))
    return -magnitude if rng.random() < 0.5 else magnitude


def next_up(bits):
    """Next R19 value toward plus infinity."""
    if bits == 0:
        return R19_MIN_NORMAL
    if bits == (1 << 18) | R19_MIN_NORMAL:
        return 0
    return bits + 1 if not bits >> 18 else bits - 1


def check_rounding(rng):
    """RD19 and RU19 bracket the value and are neighbours."""
    value = random_fraction(rng)
    down, up = rd19(value), ru19(value)
    if not r19_value(down) <= value <= r19_value(up):
        return False
    if down == up:
        return r19_value(down) == value
    if value > r19_value(R19_MAX):
        return down == R19_MAX and up == R19_POS_INF
    if value < -r19_value(R19_MAX):
        return up == (1 << 18) | R19_MAX and is_inf(r19_value(down))
    return next_up(down) == up and r19_key(down) < r19_key(up)


def check_formats(rng):
    ray = Ray(tuple(rng.randrange(1 << 32) for _ in range(3)), tuple(rng.randrange(1 << 32) for _ in range(3)),
              rng.randrange(1 << 32), rng.randrange(1 << 32), rng.randrange(1 << 16), rng.randrange(1 << 16))
    children = [Child(rng.randrange(256), rng.randrange(256), tuple(rng.randrange(256) for _ in range(6)),
                      rng.randrange(1 << 32), rng.randrange(256)) for _ in range(4)]
    node = Node(tuple(rng.randrange(1 << 32) for _ in range(3)), tuple(rng.randrange(-128, 128) for _ in range(3)),
                rng.randrange(1 << 16), rng.randrange(1 << 16), children)
    entry = (rng.randrange(1 << 32), rng.randrange(1 << 19), bool(rng.randrange(2)))
    leaf = {"tag": rng.randrange(1 << 16), "slot": rng.randrange(128), "reference": rng.randrange(1 << 32),
            "distance": rng.randrange(1 << 19), "time": rng.randrange(1 << 16)}
    done = {"tag": rng.randrange(1 << 16), "slot": rng.randrange(128), "overflow": bool(rng.randrange(2))}
    return (Ray.unpack(ray.pack()) == ray and Node.unpack(node.pack()) == node
            and node.pack() < (1 << 568) and ray.pack() < (1 << 288)
            and unpack_stack_entry(pack_stack_entry(*entry)) == entry
            and unpack_leaf_candidate(pack_leaf_candidate(**leaf)) == leaf
            and unpack_completion(pack_completion(**done)) == done)


def check_no_miss(rng):
    """A child whose box an exact ray meets is always hit."""
    low = tuple(Fraction(rng.uniform(-100, 100)) for _ in range(3))
    high = tuple(value + Fraction(rng.uniform(0, 20)) for value in low)
    node = make_node([(low, high, 0, 255, 7, CHILD_LEAF)])
    target = [low[axis] + (high[axis] - low[axis]) * Fraction(rng.random()) for axis in range(3)]
    origin = [float(value) + rng.uniform(-50, 50) for value in target]
    direction = [float(target[axis]) - origin[axis] for axis in range(3)]
    if rng.random() < 0.2:
        axis = rng.randrange(3)
        direction[axis] = 0.0
        origin[axis] = float(target[axis])
    inverse = tuple(0x7F800000 if value == 0 else f32_bits(1.0 / value) for value in direction)
    ray = Ray(tuple(f32_bits(value) for value in origin), inverse, 0, 0x7F800000, 0, 0)
    if not exact_ray_hits_box(ray, low, high):
        return True
    return child_test(node, node.children[0], ray).hit


CHECKS = (("rounding", check_rounding, 20000), ("formats", check_formats, 2000), ("no miss", check_no_miss, 3000))


def main():
    rng = random.Random(11)
    passed = 0
    failed = 0
    for name, check, count in CHECKS:
        wrong = sum(0 if check(rng) else 1 for _ in range(count))
        print("{}: {} of {} wrong".format(name, wrong, count), flush=True)
        passed += count - wrong
        failed += wrong
    print("{} passed, {} failed".format(passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
