"""Moving boxes and a space-time BVH builder with quantized child bounds."""

import math
from dataclasses import dataclass
from fractions import Fraction

from .formats import Child, Node
from .r19 import f32_round_down, f32_value, is_inf, power_of_two
from .slab import CHILD_INTERNAL, CHILD_LEAF

TIME_SPAN = 65535
NODE_BYTES = 128


@dataclass
class Primitive:
    """A box that moves linearly over the sample-time range."""
    ident: int
    low: tuple
    high: tuple
    velocity: tuple = (0.0, 0.0, 0.0)

    def box(self, time_first, time_last):
        low = []
        high = []
        for axis in range(3):
            start = Fraction(self.velocity[axis]) * time_first / TIME_SPAN
            end = Fraction(self.velocity[axis]) * time_last / TIME_SPAN
            low.append(Fraction(self.low[axis]) + min(start, end))
            high.append(Fraction(self.high[axis]) + max(start, end))
        return tuple(low), tuple(high)

    def centroid(self, time):
        low, high = self.box(time, time)
        return tuple((low[axis] + high[axis]) / 2 for axis in range(3))


def box_union(boxes):
    low = tuple(min(box[0][axis] for box in boxes) for axis in range(3))
    high = tuple(max(box[1][axis] for box in boxes) for axis in range(3))
    return low, high


# Quantization

def grid_for(low, high):
    """Node origin (FP32 at or below low) and the smallest scale that fits the extent in 255 steps."""
    origin = f32_round_down(low)
    extent = high - f32_value(origin)
    if extent <= 0:
        return origin, -20
    exponent = math.floor(math.log2(float(extent) / 255.0)) - 1
    while extent > 255 * power_of_two(exponent):
        exponent += 1
    if not -128 <= exponent <= 127:
        raise ValueError("scale exponent out of range")
    return origin, exponent


def quantize_bounds(origin_bits, exponent, low, high):
    origin = f32_value(origin_bits)
    unit = power_of_two(exponent)
    bound_low = math.floor((low - origin) / unit)
    bound_high = math.ceil((high - origin) / unit)
    if not 0 <= bound_low <= bound_high <= 255:
        raise ValueError("child bounds outside the node grid")
    return bound_low, bound_high


def time_grid(time_first, time_last):
    return time_first, min(time_last - time_first + 1, 0xFFFF)


def quantize_time(time_base, time_scale, first, last):
    """8-bit time bounds that hold every sample time from first to last."""
    time_low = (256 * (first - time_base)) // time_scale
    time_high = -((-256 * (last - time_base)) // time_scale) - 1
    time_low = max(0, min(255, time_low))
    time_high = max(time_low, min(255, time_high))
    return time_low, time_high


def effective_time(time_base, time_scale, time_low, time_high, first, last):
    """Sample times from first to last that the quantized bounds hold."""
    earliest = time_base + -((-time_low * time_scale) // 256)
    latest = time_base + ((time_high + 1) * time_scale) // 256
    return max(first, earliest), min(last, latest)


def make_node(child_specs, time_first=0, time_last=TIME_SPAN, time_override=None):
    """Node from world-space child specs of (low, high, time_low, time_high, reference, type)."""
    boxes = [(spec[0], spec[1]) for spec in child_specs]
    low, high = box_union(boxes)
    origins = []
    scales = []
    for axis in range(3):
        origin, exponent = grid_for(low[axis], high[axis])
        origins.append(origin)
        scales.append(exponent)
    time_base, time_scale = time_override or time_grid(time_first, time_last)
    node = Node(tuple(origins), tuple(scales), time_base, time_scale)
    for index, spec in enumerate(child_specs):
        bounds = []
        for axis in range(3):
            bounds.extend(quantize_bounds(origins[axis], scales[axis], spec[0][axis], spec[1][axis]))
        node.children[index] = Child(spec[2], spec[3], tuple(bounds), spec[4], spec[5])
    return node


# BVH builder

class Builder:
    """Builds nodes top-down, node line i at byte address 128 * i."""

    def __init__(self, leaf_base=0x1000, time_split_motion=0.25, time_split_depth=2):
        self.nodes = []
        self.leaf_base = leaf_base
        self.time_split_motion = time_split_motion
        self.time_split_depth = time_split_depth
        self.time_splits = 0
        self.space_splits = 0

    def build(self, primitives, time_first=0, time_last=TIME_SPAN):
        root = self.build_node(primitives, time_first, time_last)
        return root

    def allocate(self):
        self.nodes.append(None)
        return len(self.nodes) - 1

    def partition(self, primitives, time_first, time_last):
        """Groups of (primitives, first, last), at most four."""
        if len(primitives) <= 4:
            return [([primitive], time_first, time_last) for primitive in primitives]
        middle = (time_first + time_last) // 2
        depth_left = (time_last - time_first + 1) * 2 ** self.time_split_depth > TIME_SPAN
        if depth_left and self.should_split_time(primitives, time_first, time_last):
            self.time_splits += 1
            halves = [(time_first, middle), (middle + 1, time_last)]
            groups = []
            for first, last in halves:
                for part in split_space(primitives, (first + last) // 2, 2):
                    groups.append((part, first, last))
            return groups
        self.space_splits += 1
        return [(part, time_first, time_last) for part in split_space(primitives, middle, 4)]

    def should_split_time(self, primitives, time_first, time_last):
        if time_last - time_first < 256:
            return False
        whole = box_union([primitive.box(time_first, time_last) for primitive in primitives])
        middle = (time_first + time_last) // 2
        still = box_union([primitive.box(middle, middle) for primitive in primitives])
        grown = sum(whole[1][axis] - whole[0][axis] for axis in range(3))
        tight = sum(still[1][axis] - still[0][axis] for axis in range(3))
        return grown > tight * (1 + self.time_split_motion)

    def build_node(self, primitives, time_first, time_last):
        index = self.allocate()
        time_base, time_scale = time_grid(time_first, time_last)
        specs = []
        for group, first, last in self.partition(primitives, time_first, time_last):
            time_low, time_high = quantize_time(time_base, time_scale, first, last)
            first, last = effective_time(time_base, time_scale, time_low, time_high, time_first, time_last)
            low, high = box_union([primitive.box(first, last) for primitive in group])
            if len(group) == 1:
                specs.append((low, high, time_low, time_high, self.leaf_base + group[0].ident, CHILD_LEAF))
            else:
                child_index = self.build_node(group, first, last)
                specs.append((low, high, time_low, time_high, NODE_BYTES * child_index, CHILD_INTERNAL))
        self.nodes[index] = make_node(specs, time_first, time_last)
        return index


def split_space(primitives, time, parts):
    """Split in halves along the axis of largest centroid spread, twice for four parts."""
    if parts <= 1 or len(primitives) <= 1:
        return [primitives]
    centroids = {primitive.ident: primitive.centroid(time) for primitive in primitives}
    spreads = [max(c[axis] for c in centroids.values()) - min(c[axis] for c in centroids.values())
               for axis in range(3)]
    axis = spreads.index(max(spreads))
    order = sorted(primitives, key=lambda primitive: centroids[primitive.ident][axis])
    half = len(order) // 2
    groups = []
    for group in (order[:half], order[half:]):
        groups.extend(split_space(group, time, parts // 2))
    return [group for group in groups if group]


# Exact reference hit

def exact_ray_hits_box(ray, low, high):
    """Whether the exact ray meets a closed box within its t-range."""
    entry = f32_value(ray.tmin)
    exit_ = f32_value(ray.tmax)
    for axis in range(3):
        origin = f32_value(ray.origin[axis])
        inverse = f32_value(ray.inverse[axis])
        if is_inf(inverse):
            if not low[axis] <= origin <= high[axis]:
                return False
            continue
        if inverse == 0:
            raise ValueError("zero inverse direction")
        first = (low[axis] - origin) * inverse
        second = (high[axis] - origin) * inverse
        near, far = min(first, second), max(first, second)
        entry = near if entry < near else entry
        exit_ = far if far < exit_ else exit_
    return entry <= exit_
