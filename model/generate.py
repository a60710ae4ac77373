"""Writes the case sets in tests/cases from fixed seeds."""

import argparse
import math
import os
import random
import sys
from fractions import Fraction

from .formats import (RESULT_POP, TILE_NODE, TILE_RAY, TILE_UPDATE, Node, Ray, expect_completion_line,
                      expect_leaf_line, hex_line, tile_in_line, tile_out_line)
from .r19 import POS_INF, f32_bits, f32_value, is_inf, r19_value
from .scene import (NODE_BYTES, TIME_SPAN, Builder, Primitive, exact_ray_hits_box, make_node)
from .slab import CHILD_INTERNAL, CHILD_LEAF, child_test, node_setup
from .traversal import STACK_ENTRIES, test_node, trace_ray

F32_POS_INF = 0x7F800000
F32_NEG_INF = 0xFF800000


def log(message):
    print(message, flush=True)


# Ray construction

def inverse_bits(direction):
    if direction == 0:
        return F32_NEG_INF if math.copysign(1.0, direction) < 0 else F32_POS_INF
    return f32_bits(1.0 / direction)


def make_ray(origin, direction, time, tag, tmin=0.0, tmax=None):
    return Ray(tuple(f32_bits(value) for value in origin),
               tuple(inverse_bits(value) for value in direction),
               f32_bits(tmin), F32_POS_INF if tmax is None else f32_bits(tmax), time, tag)


def aim_ray(rng, target, spread, time, tag, tmax=None):
    origin = [target[axis] + rng.uniform(-spread, spread) for axis in range(3)]
    direction = [target[axis] - origin[axis] for axis in range(3)]
    return make_ray(origin, direction, time, tag, tmax=tmax)


# Expected top output

def expect_lines(rays, nodes, summary):
    lines = []
    visits = []
    leaves = 0
    overflows = 0
    for ray in rays:
        trace = trace_ray(ray, nodes)
        visits.append(trace.visits)
        for reference, distance in trace.leaves:
            lines.append(hex_line(expect_leaf_line(ray.tag, reference, distance), 80))
        lines.append(hex_line(expect_completion_line(ray.tag, trace.overflow), 80))
        leaves += len(trace.leaves)
        overflows += int(trace.overflow)
    summary["visits_min"] = min(visits)
    summary["visits_max"] = max(visits)
    summary["visits_mean"] = round(sum(visits) / len(visits), 2)
    summary["leaves"] = leaves
    summary["overflows"] = overflows
    return lines


def check_known_hits(rays, nodes, primitives, leaf_base, summary):
    """Every primitive the exact ray meets at its sample time must come out as a leaf."""
    checked = 0
    for ray in rays:
        trace = trace_ray(ray, nodes)
        if trace.overflow:
            continue
        found = {reference for reference, _ in trace.leaves}
        for primitive in primitives:
            low, high = primitive.box(ray.time, ray.time)
            if exact_ray_hits_box(ray, low, high):
                checked += 1
                if leaf_base + primitive.ident not in found:
                    raise AssertionError("ray {} misses primitive {}".format(ray.tag, primitive.ident))
    summary["exact_hits_checked"] = checked


def write_case(folder, name, files, summary):
    path = os.path.join(folder, name)
    os.makedirs(path, exist_ok=True)
    counts = []
    for file_name, lines in files.items():
        with open(os.path.join(path, file_name), "w") as handle:
            handle.write("".join(line + "\n" for line in lines))
        counts.append("{} {}".format(file_name, len(lines)))
    with open(os.path.join(path, "counts.txt"), "w") as handle:
        handle.write("".join(line + "\n" for line in counts))
    details = ", ".join("{} {}".format(key, value) for key, value in summary.items())
    log("{}: {}".format(name, details))


def scene_files(nodes, rays, summary):
    return {"nodes.hex": [hex_line(node.pack(), 568) for node in nodes],
            "rays.hex": [hex_line(ray.pack(), 288) for ray in rays],
            "expect.hex": expect_lines(rays, nodes, summary)}


# Scenes of moving and static boxes

def random_primitives(rng, count, world, size, moving_share, speed):
    primitives = []
    for ident in range(count):
        center = [rng.uniform(-world, world) for _ in range(3)]
        half = [rng.uniform(0.2, 1.0) * size for _ in range(3)]
        velocity = (0.0, 0.0, 0.0)
        if rng.random() < moving_share:
            velocity = tuple(rng.uniform(-speed, speed) for _ in range(3))
        primitives.append(Primitive(ident, tuple(center[axis] - half[axis] for axis in range(3)),
                                    tuple(center[axis] + half[axis] for axis in range(3)), velocity))
    return primitives


def offset_primitives(primitives, offset):
    moved = []
    for primitive in primitives:
        moved.append(Primitive(primitive.ident,
                               tuple(primitive.low[axis] + offset[axis] for axis in range(3)),
                               tuple(primitive.high[axis] + offset[axis] for axis in range(3)),
                               primitive.velocity))
    return moved


def target_rays(rng, primitives, count, spread, tag_base=0, finite_share=0.0):
    """Rays aimed at box centres, where t = 1, with a finite t-max ending shortly past the target."""
    rays = []
    for index in range(count):
        primitive = rng.choice(primitives)
        time = rng.randrange(0, TIME_SPAN + 1)
        center = [float(value) for value in primitive.centroid(time)]
        tmax = None
        if rng.random() < finite_share:
            tmax = rng.uniform(1.05, 1.6)
        rays.append(aim_ray(rng, center, spread, time, tag_base + index, tmax))
    return rays


def case_basic(folder):
    rng = random.Random(101)
    primitives = random_primitives(rng, 40, 20.0, 2.0, 0.5, 25.0)
    primitives = offset_primitives(primitives, (1000.0, -3.25, 0.0))
    builder = Builder(time_split_motion=0.1)
    builder.build(primitives)
    rays = target_rays(rng, primitives, 64, 60.0, finite_share=0.2)
    summary = {"nodes": len(builder.nodes), "rays": len(rays),
               "time_splits": builder.time_splits, "space_splits": builder.space_splits}
    check_known_hits(rays, builder.nodes, primitives, builder.leaf_base, summary)
    write_case(folder, "basic", scene_files(builder.nodes, rays, summary), summary)


def case_workload(folder):
    rng = random.Random(202)
    primitives = random_primitives(rng, 500, 60.0, 2.0, 0.4, 20.0)
    builder = Builder(time_split_motion=0.5, time_split_depth=1)
    builder.build(primitives)
    rays = target_rays(rng, primitives, 600, 25.0, finite_share=0.9)
    summary = {"nodes": len(builder.nodes), "rays": len(rays),
               "time_splits": builder.time_splits, "space_splits": builder.space_splits}
    write_case(folder, "workload", scene_files(builder.nodes, rays, summary), summary)


# Stack depth edges

def box(x_low, x_high, y_low=-4.0, y_high=4.0, z_low=-4.0, z_high=4.0):
    return ((Fraction(x_low), Fraction(y_low), Fraction(z_low)),
            (Fraction(x_high), Fraction(y_high), Fraction(z_high)))


def case_stack_edges(folder):
    """Chains that leave 28 to 31 entries on the stack before a node with four leaf hits, and shorter rays."""
    nodes = [None, None]
    leaf_counter = [0x2000]

    def add(node):
        nodes.append(node)
        return NODE_BYTES * (len(nodes) - 1)

    def next_leaf():
        leaf_counter[0] += 1
        return leaf_counter[0]

    dead = box(0.0, 1.0)
    nodes[1] = make_node([(dead[0], dead[1], 0, 255, 0, 0)] * 4)
    dead_address = NODE_BYTES * 1

    def chain(depth, start, rng):
        """Node addresses from the chain head to the four-leaf node."""
        plan = [4] * (depth // 3)
        if depth % 3:
            plan.append(depth % 3 + 1)
        x_position = start + 5 * len(plan) + 1
        leaves = [box(x_position + index * 1.0, x_position + 40.0) for index in range(4)]
        order = [2, 0, 3, 1]
        specs = [(leaves[index][0], leaves[index][1], 0, 255, next_leaf(), CHILD_LEAF) for index in order]
        below = add(make_node(specs))
        below_box = box(x_position, x_position + 40.0)
        for level in reversed(range(len(plan))):
            x_low = start + 5 * level
            hits = plan[level]
            nearest = rng.randrange(hits)
            specs = []
            sibling = 1
            for slot in range(hits):
                if slot == nearest:
                    specs.append((box(x_low, x_position + 40.0)[0], below_box[1], 0, 255, below, CHILD_INTERNAL))
                    continue
                extent = box(x_low + 1.0 * sibling, x_low + 4.5)
                sibling += 1
                if rng.random() < 0.5:
                    specs.append((extent[0], extent[1], 0, 255, next_leaf(), CHILD_LEAF))
                else:
                    specs.append((extent[0], extent[1], 0, 255, dead_address, CHILD_INTERNAL))
            while len(specs) < 4:
                specs.append((extent[0], extent[1], 0, 255, 0, 0))
            below = add(make_node(specs))
            below_box = box(x_low, x_position + 40.0)
        return below, below_box

    rng = random.Random(303)
    depths = [28, 29, 30, 31]
    root_specs = []
    times = []
    for index, depth in enumerate(depths):
        head, head_box = chain(depth, 0.0, rng)
        time_low, time_high = 64 * index, 64 * index + 63
        root_specs.append((head_box[0], head_box[1], time_low, time_high, head, CHILD_INTERNAL))
        times.append((TIME_SPAN * (2 * index + 1)) // 8)
    nodes[0] = make_node(root_specs)
    rays = []
    for index, time in enumerate(times):
        rays.append(make_ray((-5.0, 0.25, -0.5), (1.0, 0.01, -0.005), time, index))
        rays.append(make_ray((-7.0, -1.5, 1.0), (1.0, 0.03, -0.02), time + 1, 16 + index))
    summary = {"nodes": len(nodes), "rays": len(rays)}
    edges = []
    for ray in rays:
        trace = trace_ray(ray, nodes)
        for _, depth, results in trace.node_results:
            if len(results) == 4 and all(result.leaf for result in results):
                edges.append(depth)
                break
        else:
            raise AssertionError("ray {} meets no node with four leaf hits".format(ray.tag))
        if trace.max_depth != min(edges[-1] + 3, STACK_ENTRIES):
            raise AssertionError("ray {} holds {} entries at most, not its three pushes on {}".format(
                ray.tag, trace.max_depth, edges[-1]))
    summary["depths_before_leaf_node"] = " ".join(str(depth) for depth in edges)

    # Add rays that start inside each chain, past the siblings of its first levels, and so stay below the limit
    for index, time in enumerate(times):
        for start_x, tag in ((9.75, 32 + index), (19.75, 48 + index)):
            ray = make_ray((start_x, 0.25, -0.5), (1.0, 0.01, -0.005), time + 2, tag)
            trace = trace_ray(ray, nodes)
            if trace.overflow or trace.max_depth < 16:
                raise AssertionError("ray {} should fill {} entries without overflow".format(tag, trace.max_depth))
            rays.append(ray)
    summary["rays"] = len(rays)
    write_case(folder, "stack_edges", scene_files(nodes, rays, summary), summary)


# Chains that fill the stack to its last entry and past it

STACK_CHAIN_PLANS = (
    ("32 pushes", [3] * 10 + [2], "miss"),
    ("33 pushes", [3] * 11, "miss"),
    ("34 pushes", [3] * 11 + [1], "miss"),
    ("32 pushes, then a leaf visit", [3] * 10 + [2], "leaf"),
)


def case_stack_chains(folder):
    """Chains of nodes whose children share one box, so that child 0 leads on and the others push leaves.

    The root picks the chain by sample time. Each chain ends in a node that hits nothing, or in one whose only hit
    is a leaf, which is then visited on a full stack.
    """
    nodes = [None]
    leaf = [0x6000]
    shared = box(0.0, 40.0)
    away = box(0.0, 40.0, 10.0, 14.0)

    def add(node):
        nodes.append(node)
        return NODE_BYTES * (len(nodes) - 1)

    def next_leaf():
        leaf[0] += 1
        return leaf[0]

    def last_node(ending):
        if ending == "leaf":
            specs = [(shared[0], shared[1], 0, 255, next_leaf(), CHILD_LEAF)]
        else:
            specs = [(away[0], away[1], 0, 255, next_leaf(), CHILD_LEAF)]
        specs += [(away[0], away[1], 0, 255, next_leaf(), CHILD_LEAF) for _ in range(3)]
        return add(make_node(specs))

    # Build each chain from its end, so that every node knows the address of the next
    heads = []
    for _, plan, ending in STACK_CHAIN_PLANS:
        below = last_node(ending)
        for pushes in reversed(plan):
            specs = [(shared[0], shared[1], 0, 255, below, CHILD_INTERNAL)]
            specs += [(shared[0], shared[1], 0, 255, next_leaf(), CHILD_LEAF) for _ in range(pushes)]
            specs += [(away[0], away[1], 0, 255, 0, 0)] * (3 - pushes)
            below = add(make_node(specs))
        heads.append(below)
    nodes[0] = make_node([(shared[0], shared[1], 64 * index, 64 * index + 63, head, CHILD_INTERNAL)
                          for index, head in enumerate(heads)])

    # Send two rays down each chain
    rays = []
    for index in range(len(STACK_CHAIN_PLANS)):
        time = (TIME_SPAN * (2 * index + 1)) // 8
        rays.append(make_ray((-5.0, 0.25, -0.5), (1.0, 0.01, -0.005), time, len(rays)))
        rays.append(make_ray((-7.0, -1.5, 1.0), (1.0, 0.03, -0.02), time + 1, len(rays)))

    # Check that the model keeps 32 pushes, drops the rest and offers the leaf visit
    for ray in rays:
        name, plan, ending = STACK_CHAIN_PLANS[ray.tag // 2]
        pushes = sum(plan)
        wanted = min(pushes, STACK_ENTRIES) + int(ending == "leaf")
        trace = trace_ray(ray, nodes)
        if len(trace.leaves) != wanted or trace.overflow != (pushes > STACK_ENTRIES):
            raise AssertionError("ray {} on the chain of {}: {} leaves, overflow {}".format(
                ray.tag, name, len(trace.leaves), trace.overflow))
        if trace.max_depth != STACK_ENTRIES:
            raise AssertionError("ray {} holds {} entries at most".format(ray.tag, trace.max_depth))
    summary = {"nodes": len(nodes), "rays": len(rays),
               "pushes": " ".join(str(sum(plan)) for _, plan, _ in STACK_CHAIN_PLANS)}
    write_case(folder, "stack_chains", scene_files(nodes, rays, summary), summary)


# Returns for free slots

def case_free_slots(folder):
    """A workload-like scene with a last node that no node points to and whose four leaves every ray hits."""
    rng = random.Random(606)
    primitives = random_primitives(rng, 200, 40.0, 2.0, 0.4, 20.0)
    builder = Builder(time_split_motion=0.5, time_split_depth=1)
    builder.build(primitives)
    rays = target_rays(rng, primitives, 300, 25.0, finite_share=0.9)
    nodes = list(builder.nodes)

    # Enclose every ray origin, so that each leaf is entered at the ray's t-min
    reach = 40.0 + 2.0 + 20.0 + 25.0 + 8.0
    specs = []
    for index in range(4):
        extent = reach + 2.0 * index
        corner = tuple(Fraction(-extent) for _ in range(3)), tuple(Fraction(extent) for _ in range(3))
        specs.append((corner[0], corner[1], 0, 255, 0x7000 + index, CHILD_LEAF))
    nodes.append(make_node(specs))
    for ray in rays:
        results = test_node(nodes[-1], ray)
        if len(results) != 4 or not all(result.leaf for result in results):
            raise AssertionError("ray {} does not hit the four leaves of the last node".format(ray.tag))
    summary = {"nodes": len(nodes), "rays": len(rays),
               "time_splits": builder.time_splits, "space_splits": builder.space_splits}
    write_case(folder, "free_slots", scene_files(nodes, rays, summary), summary)


# Axis-parallel rays on shared faces

AXIS_PARALLEL_FACES = (100, 0, 200)
AXIS_PARALLEL_ROTATIONS = 12


def axis_parallel_ray(rng, axis, face_q, zero, variant, tag, origin, unit):
    """A ray with a zero direction component on one axis, lying on a face of the node's children."""
    time = (TIME_SPAN * (2 * axis + 1)) // 8
    ray_origin = [0.0, 0.0, 0.0]
    direction = [0.0, 0.0, 0.0]
    arrival = rng.uniform(20.0, 60.0)
    for other in range(3):
        if other == axis:
            continue
        inside = origin + rng.uniform(20, 230) * unit
        direction[other] = rng.choice((-1.0, 1.0)) * rng.uniform(0.5, 2.0)
        ray_origin[other] = inside - direction[other] * arrival
    ray_origin[axis] = origin + face_q * unit
    direction[axis] = zero
    tmax = None if variant == 0 else 200.0
    return make_ray(ray_origin, direction, time + variant, tag, tmax=tmax)


def case_axis_parallel(folder):
    """Rays with one zero direction component that lie on the face two children share, in rotated blocks.

    Each block holds the 36 kinds once, rotated by one place from the block before, so that blocks offered one at a
    time to an empty engine that takes the lowest free slot put every kind on every tile.
    """
    nodes = [None]
    origin = 5.0
    unit = 0.125
    face_nodes = []
    leaf = 0x3000
    for axis in range(3):
        specs = []
        for low_q, high_q in ((0, 100), (100, 200), (100, 200), (0, 100)):
            low = [Fraction(origin)] * 3
            high = [Fraction(origin + 255 * unit)] * 3
            low[axis] = Fraction(origin + low_q * unit)
            high[axis] = Fraction(origin + high_q * unit)
            leaf += 1
            specs.append((tuple(low), tuple(high), 0, 255, leaf, CHILD_LEAF))
        nodes.append(make_node(specs))
        face_nodes.append(NODE_BYTES * (len(nodes) - 1))
    whole = (tuple(Fraction(origin) for _ in range(3)), tuple(Fraction(origin + 255 * unit) for _ in range(3)))
    root_specs = [(whole[0], whole[1], 64 * axis, 64 * axis + 63, face_nodes[axis], CHILD_INTERNAL)
                  for axis in range(3)]
    nodes[0] = make_node(root_specs)
    kinds = [(axis, face_q, zero, variant) for axis in range(3) for face_q in AXIS_PARALLEL_FACES
             for zero in (0.0, -0.0) for variant in range(2)]
    rays = []
    rng = random.Random(404)
    for kind in kinds:
        rays.append(axis_parallel_ray(rng, *kind, len(rays), origin, unit))
    rng = random.Random(405)
    for rotation in range(1, AXIS_PARALLEL_ROTATIONS):
        for position in range(len(kinds)):
            kind = kinds[(position + rotation) % len(kinds)]
            rays.append(axis_parallel_ray(rng, *kind, len(rays), origin, unit))
    summary = {"nodes": len(nodes), "rays": len(rays), "block": len(kinds)}
    for ray in rays:
        trace = trace_ray(ray, nodes)
        face = f32_value(ray.origin[[index for index in range(3) if ray.inverse[index] in
                                     (F32_POS_INF, F32_NEG_INF)][0]])
        wanted = 4 if face == Fraction(origin + 100 * unit) else 2
        if len(trace.leaves) != wanted:
            raise AssertionError("ray {} found {} leaves, not {}".format(ray.tag, len(trace.leaves), wanted))
    write_case(folder, "axis_parallel", scene_files(nodes, rays, summary), summary)


# Time ranges that end past the 16-bit sample time

TIME_EDGE_SAMPLES = (65535, 65534, 65280, 65279, 32768, 32767, 256, 0)


def range_end(node, child):
    """The exact last sample time of a child's range, which may lie past 65535."""
    return node.time_base + Fraction((child.time_high + 1) * node.time_scale, 256)


def case_time_edges(folder):
    """Nodes whose child time ranges end past 65535, and rays at the last sample times.

    Every child lies on the path of every ray, so the time filter alone picks the leaves.
    """
    nodes = [None]
    leaf = [0x5000]

    def add(node):
        nodes.append(node)
        return NODE_BYTES * (len(nodes) - 1)

    def leaf_specs(ranges):
        specs = []
        for index, (time_low, time_high) in enumerate(ranges):
            leaf[0] += 1
            extent = box(4.0 + 2.0 * index, 30.0 - index)
            specs.append((extent[0], extent[1], time_low, time_high, leaf[0], CHILD_LEAF))
        return specs

    # Halves of the range from 32768, the upper one ending past 65535
    upper = add(make_node(leaf_specs([(0, 127), (0, 126), (128, 255), (127, 255)]),
                          time_override=(0x8000, 0xFFFF)))

    # Only sample time 65535, with a time scale of zero
    last = add(make_node(leaf_specs([(0, 0), (0, 255), (1, 255), (255, 255)]), time_override=(0xFFFF, 0)))

    # A one-step scale from 65535 on, and the same from 65280
    stepped = add(make_node(leaf_specs([(0, 0), (0, 255), (1, 1), (255, 255)]), time_override=(0xFFFF, 0x100)))
    base = add(make_node(leaf_specs([(255, 255), (254, 255), (0, 254), (0, 255)]), time_override=(0xFF00, 0x100)))

    # Root from 65280 with the largest scale: whole range, one step above 65535, the first 256th, and one leaf
    whole = box(2.0, 34.0)
    root_specs = [(whole[0], whole[1], 0, 255, upper, CHILD_INTERNAL),
                  (whole[0], whole[1], 1, 255, last, CHILD_INTERNAL),
                  (whole[0], whole[1], 0, 0, stepped, CHILD_INTERNAL),
                  (whole[0], whole[1], 0, 255, base, CHILD_INTERNAL)]
    nodes[0] = make_node(root_specs, time_override=(0xFF00, 0xFFFF))
    rays = []
    for time in TIME_EDGE_SAMPLES:
        for origin_y, direction_y in ((0.25, 0.01), (-1.5, 0.03)):
            rays.append(make_ray((-5.0, origin_y, -0.5), (1.0, direction_y, -0.005), time, len(rays)))
    summary = {"nodes": len(nodes), "rays": len(rays)}

    # Check that rays at 65535 take leaves through ranges that end past it, and miss ranges that start past it
    past_end = 0
    for ray in rays:
        if ray.time != 65535:
            continue
        trace = trace_ray(ray, nodes)
        found = {reference for reference, _ in trace.leaves}
        for node in nodes:
            for child in node.children:
                if child.type == CHILD_LEAF and range_end(node, child) > 65535 and child.reference in found:
                    past_end += 1
    if past_end == 0:
        raise AssertionError("no ray at 65535 takes a leaf whose time range ends past 65535")
    summary["leaves_at_65535_past_the_end"] = past_end
    write_case(folder, "time_edges", scene_files(nodes, rays, summary), summary)


# Tile bench stimulus

def random_ray(rng, tag):
    origin = [rng.uniform(-30.0, 30.0) for _ in range(3)]
    direction = [rng.choice((-1.0, 1.0)) * rng.uniform(0.05, 1.0) for _ in range(3)]
    kind = rng.random()
    if kind < 0.15:
        direction[rng.randrange(3)] = rng.choice((0.0, -0.0))
    if kind > 0.85:
        origin = [value + 1.0e6 for value in origin]
    tmax = None if rng.random() < 0.6 else rng.uniform(5.0, 80.0)
    return make_ray(origin, direction, rng.randrange(0, TIME_SPAN + 1), tag, tmax=tmax)


def ray_point(ray, distance):
    point = []
    for axis in range(3):
        inverse = f32_value(ray.inverse[axis])
        direction = 0 if inverse in (POS_INF, -POS_INF) else 1 / inverse
        point.append(f32_value(ray.origin[axis]) + direction * Fraction(distance))
    return point


def crafted_node(rng, ray, hits):
    """A node aimed at a number of hits, whose actual outcome the model decides."""
    specs = []
    distances = sorted(rng.uniform(1.0, 60.0) for _ in range(4))
    tie = rng.random() < 0.25
    for index in range(4):
        center = ray_point(ray, distances[index])
        half = Fraction(rng.uniform(0.5, 4.0))
        if index >= hits:
            center = [value + rng.choice((-1, 1)) * Fraction(rng.uniform(12.0, 30.0)) for value in center]
        low = tuple(value - half for value in center)
        high = tuple(value + half for value in center)
        kind = CHILD_LEAF if rng.random() < 0.4 else CHILD_INTERNAL
        specs.append([low, high, 0, 255, rng.randrange(1 << 32) & ~0x7F, kind])
    if tie and hits >= 2:
        specs[1][0], specs[1][1] = specs[0][0], specs[0][1]
    rng.shuffle(specs)
    time_scale = rng.choice((0, 1, 255, 256, 4096, 0xFFFF, rng.randrange(1, 0x10000)))
    time_base = ray.time
    if time_scale:
        time_base = ray.time - rng.randrange(0, min(ray.time, time_scale) + 1)
    position = Fraction(256 * (ray.time - time_base), time_scale) if time_scale else Fraction(0)
    for spec in specs:
        choice = rng.random()
        if choice < 0.15:
            spec[2] = rng.randrange(0, math.floor(position) + 1) if position < 256 else 255
            spec[3] = rng.randrange(max(spec[2], math.ceil(position) - 1), 256)
        elif choice < 0.25 and position >= 2:
            spec[2] = 0
            spec[3] = rng.randrange(0, math.ceil(position) - 1)
        elif choice < 0.25 and position < 254:
            spec[2] = rng.randrange(math.floor(position) + 1, 256)
            spec[3] = rng.randrange(spec[2], 256)
    node = make_node([tuple(spec) for spec in specs], time_override=(time_base, time_scale))
    for child in node.children:
        choice = rng.random()
        if choice < 0.08:
            child.type = CHILD_EMPTY_VALUES[rng.randrange(len(CHILD_EMPTY_VALUES))]
    return node


CHILD_EMPTY_VALUES = (0, 3, 0x80, 0xFF)
TILE_CORNER_NODES = 1600

# Arithmetic corners for the tile bench

def corner_f32(rng, low_exponent=-150, high_exponent=129):
    """Any FP32 value but NaN, with zeros, subnormals and infinities often."""
    sign = rng.randrange(2) << 31
    choice = rng.random()
    if choice < 0.06:
        return sign
    if choice < 0.12:
        return sign | F32_POS_INF
    if choice < 0.18:
        return sign | rng.randrange(1, 1 << 23)
    biased = max(1, min(254, rng.randrange(low_exponent, high_exponent) + 127))
    fraction = rng.choice((0, (1 << 23) - 1, rng.randrange(1 << 23), rng.randrange(1 << 10) << 13))
    return sign | biased << 23 | fraction


def corner_inverse(rng):
    choice = rng.random()
    if choice < 0.2:
        return rng.choice((F32_POS_INF, F32_NEG_INF))
    if choice < 0.3:
        return rng.choice((0, 0x80000000))
    if choice < 0.6:
        return corner_f32(rng, -12, 12)
    return corner_f32(rng)


def corner_axis(rng):
    """Ray origin, node origin, scale exponent and inverse direction of one axis, aimed at one corner."""
    kind = rng.randrange(7)
    inverse = corner_inverse(rng)
    if kind == 0:
        # Ray origin on a grid point or half way between two
        node_origin = f32_bits(rng.uniform(-1000.0, 1000.0))
        scale = rng.randrange(-6, 4)
        cell = Fraction(rng.randrange(-2, 258)) + rng.choice((0, 0, Fraction(1, 2)))
        origin = f32_bits(float(f32_value(node_origin) + cell * Fraction(2) ** scale))
        return origin, node_origin, scale, inverse
    if kind == 1:
        # A difference of a few units of the last place, scaled up or down to the edges of the range
        node_origin = corner_f32(rng, -40, 40) & 0x7FFFFFFF
        if node_origin >= F32_POS_INF or node_origin == 0:
            node_origin = f32_bits(rng.uniform(1.0, 100.0))
        origin = max(0, min(0x7F7FFFFF, node_origin + rng.randrange(-6, 7)))
        if rng.random() < 0.5:
            origin, node_origin = origin | 0x80000000, node_origin | 0x80000000
        return origin, node_origin, rng.randrange(-128, 128), inverse
    if kind == 2:
        # Origins far apart, with the scale pushing the offset towards overflow
        origin = rng.choice((0x7F7FFFFF, 0xFF7FFFFF, corner_f32(rng, 100, 128)))
        node_origin = rng.choice((0xFF7FFFFF, 0x7F7FFFFF, 0, corner_f32(rng, 100, 128)))
        return origin, node_origin, rng.randrange(-128, -90), inverse
    if kind == 3:
        # Infinite origins, including the undefined difference of two equal infinities
        origin = rng.choice((F32_POS_INF, F32_NEG_INF, corner_f32(rng, -10, 10)))
        node_origin = rng.choice((F32_POS_INF, F32_NEG_INF, corner_f32(rng, -10, 10)))
        if origin & 0x7FFFFFFF != F32_POS_INF and node_origin & 0x7FFFFFFF != F32_POS_INF:
            origin = F32_NEG_INF
        return origin, node_origin, rng.randrange(-20, 21), inverse
    if kind == 4:
        # Steps at the edges of the exponent range
        origin = f32_bits(rng.uniform(-50.0, 300.0))
        node_origin = f32_bits(rng.uniform(-50.0, 50.0))
        inverse = rng.choice((corner_f32(rng, 100, 128), corner_f32(rng, -150, -100), 0x00000001, 0x807FFFFF,
                              0x7F7FFFFF, 0xFF7FFFFF))
        return origin, node_origin, rng.choice((-128, 127, rng.randrange(-128, 128))), inverse
    if kind == 5:
        # An offset at the largest finite R19 magnitude, where a rounded-up difference carries into infinity
        largest = 0x7F7FE000 + rng.choice((0, 0, -1, -2, 1))
        return largest | rng.randrange(2) << 31, 0, 0, inverse
    origin = corner_f32(rng) if rng.random() < 0.3 else corner_f32(rng, -20, 30)
    node_origin = corner_f32(rng) if rng.random() < 0.3 else corner_f32(rng, -20, 30)
    return origin, node_origin, rng.randrange(-128, 128), inverse


def corner_bounds(rng, setup):
    """Bounds of one axis: random, around the ray's offset, the whole range or inverted."""
    choice = rng.random()
    low, high = sorted((rng.randrange(256), rng.randrange(256)))
    offset = r19_value(setup.u_down)
    if choice < 0.35 and not isinstance(offset, float) and 0 <= offset <= 255:
        near = math.floor(offset)
        low = near if rng.random() < 0.5 else max(0, near - rng.randrange(4))
        high = min(255, math.ceil(offset) + rng.choice((0, 0, 1, rng.randrange(8))))
    elif choice < 0.45:
        low, high = 0, 255
    elif choice < 0.55:
        low = high = rng.choice((0, 255, rng.randrange(256)))
    elif choice < 0.6:
        low, high = high, low
    return low, high


def r19_as_f32(bits):
    if (bits >> 10) & 0xFF == 0:
        return 0
    return ((bits >> 18) & 1) << 31 | ((bits >> 10) & 0xFF) << 23 | (bits & 0x3FF) << 13


def corner_case(rng):
    """A ray and a node whose children meet arithmetic corners on one axis or on all three."""
    tested = rng.randrange(3)
    every_axis = rng.random() < 0.25
    origin, node_origin, scales, inverse = [], [], [], []
    for axis in range(3):
        if axis == tested or every_axis:
            values = corner_axis(rng)
        else:
            # Leave the axis unconstrained: inside the whole range, with an infinite step
            values = (f32_bits(rng.uniform(1.0, 254.0)), 0, 0, rng.choice((F32_POS_INF, F32_NEG_INF)))
        origin.append(values[0])
        node_origin.append(values[1])
        scales.append(values[2])
        inverse.append(values[3])
    time = rng.randrange(1 << 16)
    tmin = rng.choice((F32_NEG_INF, F32_NEG_INF, 0, 0x80000000, corner_f32(rng, -10, 10)))
    tmax = rng.choice((F32_POS_INF, F32_POS_INF, corner_f32(rng, -10, 20)))
    if tmax & 0x7FFFFFFF > F32_POS_INF:
        tmax = F32_POS_INF
    ray = Ray(tuple(origin), tuple(inverse), tmin, tmax, time, 0)
    node = Node(tuple(node_origin), tuple(scales), time, 0xFFFF)
    setups = node_setup(node, ray)
    for child in node.children:
        bounds = []
        for axis in range(3):
            if axis == tested or every_axis:
                bounds.extend(corner_bounds(rng, setups[axis]))
            else:
                bounds.extend((0, 255))
        child.bounds = tuple(bounds)
        child.time_low, child.time_high = 0, 255
        child.type = rng.choice((CHILD_INTERNAL, CHILD_LEAF, CHILD_LEAF, CHILD_INTERNAL, 0))
        child.reference = rng.randrange(1 << 32)

    # Put t-min or t-max on a plane of the first child, so that one rounding step decides the hit
    choice = rng.random()
    outcome = child_test(node, node.children[0], ray, setups=setups)
    if choice < 0.25 and not is_inf(r19_value(outcome.far[tested])):
        ray.tmin = r19_as_f32(r19_neighbour(outcome.far[tested], rng.choice((0, 0, 1))))
    elif choice < 0.4 and not is_inf(r19_value(outcome.near[tested])):
        ray.tmax = r19_as_f32(r19_neighbour(outcome.near[tested], -rng.choice((0, 0, 1))))
    return node, ray


def r19_neighbour(bits, direction):
    """The next R19 value above (1) or below (-1) a finite one, or the value itself (0)."""
    if direction == 0:
        return bits
    if bits == 0:
        return 1 << 10 if direction > 0 else 1 << 18 | 1 << 10
    magnitude_up = (direction > 0) != bool(bits >> 18)
    moved = bits + 1 if magnitude_up else bits - 1
    return 0 if moved & 0x3FFFF < 1 << 10 else moved



def case_tile(folder):
    rng = random.Random(505)
    lines_in = []
    lines_out = []
    rays = {}
    last_node_line = {}
    hit_counts = [0] * 5
    updates = 0
    original_tmax = {}
    counters = {"ties": 0, "update_sensitive": 0}

    def send_ray(slot):
        ray = random_ray(rng, rng.randrange(1 << 16))
        rays[slot] = ray
        original_tmax[slot] = ray.tmax
        lines_in.append(hex_line(tile_in_line(TILE_RAY, slot, ray.pack() & ((1 << 272) - 1)), 576))

    def send_node(slot, node):
        results = test_node(node, rays[slot])
        ray = rays[slot]
        unlowered = Ray(ray.origin, ray.inverse, ray.tmin, original_tmax[slot], ray.time, ray.tag)
        counters["update_sensitive"] += int(test_node(node, unlowered) != results)
        entries = [result.distance for result in results if result.kind != RESULT_POP]
        counters["ties"] += int(len(entries) != len(set(entries)))
        lines_in.append(hex_line(tile_in_line(TILE_NODE, slot, node.pack()), 576))
        last_node_line[slot] = (len(lines_in) - 1, node)
        hits = 0 if results[-1].kind == RESULT_POP else len(results)
        hit_counts[hits] += 1
        for result in results:
            lines_out.append(hex_line(tile_out_line(result.kind, slot, result.leaf, result.reference,
                                                    result.distance), 64))

    def try_update(slot, pending):
        """An update whose effect does not depend on when the tile registers it."""
        ray = rays[slot]
        for _ in range(20):
            value = f32_bits(rng.uniform(0.5, 60.0))
            lowered = Ray(ray.origin, ray.inverse, ray.tmin, value, ray.time, ray.tag)
            lowest = lowered if f32_value(value) < f32_value(ray.tmax) else ray
            if all(test_node(node, ray) == test_node(node, lowest) for node in pending):
                lines_in.append(hex_line(tile_in_line(TILE_UPDATE, slot, value), 576))
                rays[slot] = lowest
                return True
        return False

    for slot in range(8):
        send_ray(slot)
    for _ in range(320):
        slot = rng.randrange(8)
        choice = rng.random()
        if choice < 0.04:
            send_ray(slot)
            continue
        if choice < 0.14:
            pending = [last_node_line[slot][1]] if slot in last_node_line else []
            upcoming = crafted_node(rng, rays[slot], rng.randrange(5))
            if try_update(slot, pending + [upcoming]):
                updates += 1
                send_node(slot, upcoming)
            continue
        send_node(slot, crafted_node(rng, rays[slot], rng.randrange(5)))

    # Add arithmetic corners, each node after a ray write of its own
    corner_rng = random.Random(506)
    corner_hits = 0
    for index in range(TILE_CORNER_NODES):
        slot = index % 8
        node, ray = corner_case(corner_rng)
        rays[slot] = ray
        original_tmax[slot] = ray.tmax
        lines_in.append(hex_line(tile_in_line(TILE_RAY, slot, ray.pack() & ((1 << 272) - 1)), 576))
        before = len(lines_out)
        send_node(slot, node)
        corner_hits += int(not lines_out[before].startswith("12"))
    summary = {"lines_in": len(lines_in), "results": len(lines_out), "updates": updates,
               "corner_nodes": TILE_CORNER_NODES, "corner_nodes_with_hits": corner_hits,
               "nodes_changed_by_updates": counters["update_sensitive"], "nodes_with_ties": counters["ties"],
               "hit_histogram": "/".join(str(count) for count in hit_counts)}
    write_case(folder, "tile", {"tile_in.hex": lines_in, "tile_out.hex": lines_out}, summary)


CASES = {"basic": case_basic, "workload": case_workload, "stack_edges": case_stack_edges,
         "stack_chains": case_stack_chains, "free_slots": case_free_slots,
         "axis_parallel": case_axis_parallel, "time_edges": case_time_edges, "tile": case_tile}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the model's case sets.")
    parser.add_argument("--out", default=os.path.join("tests", "cases"))
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args(argv)
    for name in arguments.cases:
        log("generating {}".format(name))
        CASES[name](arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
