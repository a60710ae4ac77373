"""Time filter and slab test of one child."""

from dataclasses import dataclass
from fractions import Fraction

from .r19 import (NEG_INF, POS_INF, R19_NEG_INF, R19_POS_INF, f32_to_r19_down,
                  f32_to_r19_up, f32_value, is_inf, power_of_two, r19_key,
                  r19_value, rd19, ru19)

CHILD_EMPTY = 0
CHILD_INTERNAL = 1
CHILD_LEAF = 2


@dataclass(frozen=True)
class AxisSetup:
    u_down: int
    u_up: int
    step_negative: bool
    step: object


@dataclass(frozen=True)
class ChildResult:
    hit: bool
    leaf: bool
    reference: int
    entry: int
    exit: int
    time_ok: bool
    near: tuple
    far: tuple


def time_holds(sample_time, time_base, time_scale, time_low, time_high):
    """Exact integer time filter."""
    offset = 256 * (sample_time - time_base)
    return time_low * time_scale <= offset <= (time_high + 1) * time_scale


def axis_setup(ray_origin_bits, node_origin_bits, scale_exponent, inverse_bits):
    """Per node and axis: u rounded both ways, and the exact step."""
    ray_origin = f32_value(ray_origin_bits)
    node_origin = f32_value(node_origin_bits)
    if is_inf(ray_origin) and is_inf(node_origin) and ray_origin == node_origin:
        u_down, u_up = R19_NEG_INF, R19_POS_INF
    else:
        if is_inf(ray_origin):
            difference = ray_origin
        elif is_inf(node_origin):
            difference = -node_origin
        else:
            difference = ray_origin - node_origin
        scaled = difference if is_inf(difference) else difference * power_of_two(-scale_exponent)
        u_down, u_up = rd19(scaled), ru19(scaled)
    inverse = f32_value(inverse_bits)
    step = inverse if is_inf(inverse) else inverse * power_of_two(scale_exponent)
    return AxisSetup(u_down, u_up, bool(inverse_bits >> 31), step)


def plane_product(difference, step, near):
    """Exact product of a rounded difference and the step, with the zero-times-infinity rule."""
    difference_zero = not is_inf(difference) and difference == 0
    step_zero = not is_inf(step) and step == 0
    if (difference_zero and is_inf(step)) or (step_zero and is_inf(difference)):
        return NEG_INF if near else POS_INF
    if difference_zero or step_zero:
        return Fraction(0)
    if is_inf(difference) or is_inf(step):
        negative = (difference < 0) != (step < 0)
        return NEG_INF if negative else POS_INF
    return difference * step


def axis_planes(setup, bound_low, bound_high):
    """Near and far plane of one axis, as R19 encodings."""
    low_difference = rd19(subtract(bound_low, r19_value(setup.u_up)))
    high_difference = ru19(subtract(bound_high, r19_value(setup.u_down)))
    if setup.step_negative:
        near_difference, far_difference = high_difference, low_difference
    else:
        near_difference, far_difference = low_difference, high_difference
    near = rd19(plane_product(r19_value(near_difference), setup.step, near=True))
    far = ru19(plane_product(r19_value(far_difference), setup.step, near=False))
    return near, far


def subtract(bound, value):
    if is_inf(value):
        return -value
    return Fraction(bound) - value


def r19_max(values):
    return max(values, key=r19_key)


def r19_min(values):
    return min(values, key=r19_key)


def node_setup(node, ray):
    return [axis_setup(ray.origin[axis], node.origin[axis], node.scale[axis], ray.inverse[axis])
            for axis in range(3)]


def child_test(node, child, ray, tmax_bits=None, setups=None):
    """Full tester result for one child of a node."""
    if setups is None:
        setups = node_setup(node, ray)
    if tmax_bits is None:
        tmax_bits = ray.tmax
    near = []
    far = []
    for axis in range(3):
        axis_near, axis_far = axis_planes(setups[axis], child.bounds[2 * axis], child.bounds[2 * axis + 1])
        near.append(axis_near)
        far.append(axis_far)
    entry = r19_max(near + [f32_to_r19_down(ray.tmin)])
    exit_ = r19_min(far + [f32_to_r19_up(tmax_bits)])
    time_ok = time_holds(ray.time, node.time_base, node.time_scale, child.time_low, child.time_high)
    typed = child.type in (CHILD_INTERNAL, CHILD_LEAF)
    hit = typed and time_ok and r19_key(entry) <= r19_key(exit_)
    return ChildResult(hit, child.type == CHILD_LEAF, child.reference, entry, exit_, time_ok,
                       tuple(near), tuple(far))
