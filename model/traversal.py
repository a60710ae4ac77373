"""Nearest-hit keeper, per-slot stack and whole-ray traversal."""

from dataclasses import dataclass, field

from .formats import RESULT_POP, RESULT_PUSH, RESULT_VISIT
from .r19 import f32_to_r19_up, f32_value, r19_key
from .slab import child_test, node_setup

STACK_ENTRIES = 32
NODE_BYTES = 128


@dataclass(frozen=True)
class TileResult:
    kind: int
    reference: int = 0
    distance: int = 0
    leaf: bool = False


def test_node(node, ray, tmax_bits=None):
    """Results of one node for one ray: k hits give k-1 pushes and a visit, no hit a pop request."""
    setups = node_setup(node, ray)
    results = []
    held = None
    for child in node.children:
        outcome = child_test(node, child, ray, tmax_bits, setups)
        if not outcome.hit:
            continue
        if held is None:
            held = outcome
        elif r19_key(outcome.entry) < r19_key(held.entry):
            results.append(TileResult(RESULT_PUSH, held.reference, held.entry, held.leaf))
            held = outcome
        else:
            results.append(TileResult(RESULT_PUSH, outcome.reference, outcome.entry, outcome.leaf))
    if held is None:
        results.append(TileResult(RESULT_POP))
    else:
        results.append(TileResult(RESULT_VISIT, held.reference, held.entry, held.leaf))
    return results


def fp32_min(old_bits, new_bits):
    return new_bits if f32_value(new_bits) < f32_value(old_bits) else old_bits


@dataclass
class RayTrace:
    leaves: list = field(default_factory=list)
    overflow: bool = False
    visits: int = 0
    max_depth: int = 0
    node_results: list = field(default_factory=list)


class RayTraversal:
    """One slot from intake to completion, stepping through node visits."""

    def __init__(self, ray, nodes, root=0, visit_limit=100000):
        self.ray = ray
        self.nodes = nodes
        self.tile_tmax = ray.tmax
        self.tmax_copy = f32_to_r19_up(ray.tmax)
        self.stack = []
        self.trace = RayTrace()
        self.next_fetch = root
        self.done = False
        self.visit_limit = visit_limit

    def update_tmax(self, tmax_bits):
        """Distance update: both t-max copies fall to the minimum."""
        self.tile_tmax = fp32_min(self.tile_tmax, tmax_bits)
        update = f32_to_r19_up(tmax_bits)
        if r19_key(update) < r19_key(self.tmax_copy):
            self.tmax_copy = update

    def push(self, result):
        if len(self.stack) < STACK_ENTRIES:
            self.stack.append((result.reference, result.distance, result.leaf))
            self.trace.max_depth = max(self.trace.max_depth, len(self.stack))
        else:
            self.trace.overflow = True

    def offer_leaf(self, reference, distance):
        if r19_key(distance) <= r19_key(self.tmax_copy):
            self.trace.leaves.append((reference, distance))

    def visit_node(self):
        """Fetch and test the pending node, then pop until the next fetch or the end."""
        address = self.next_fetch
        self.next_fetch = None
        if address % NODE_BYTES:
            raise ValueError("node address {:#x} not aligned".format(address))
        node = self.nodes[address // NODE_BYTES]
        self.trace.visits += 1
        if self.trace.visits > self.visit_limit:
            raise RuntimeError("visit limit reached")
        results = test_node(node, self.ray, self.tile_tmax)
        self.trace.node_results.append((address, len(self.stack), results))
        for result in results:
            if result.kind == RESULT_PUSH:
                self.push(result)
            elif result.kind == RESULT_VISIT and not result.leaf:
                self.next_fetch = result.reference
            elif result.kind == RESULT_VISIT:
                self.offer_leaf(result.reference, result.distance)
        if self.next_fetch is None:
            self.pop_until_fetch()

    def pop_until_fetch(self):
        while self.stack:
            reference, distance, leaf = self.stack.pop()
            if leaf:
                self.offer_leaf(reference, distance)
            elif r19_key(distance) <= r19_key(self.tmax_copy):
                self.next_fetch = reference
                return
        self.done = True

    def run(self, updates=None):
        """Run to completion, applying updates, a map from a visit count to the t-max that follows it."""
        updates = updates or {}
        while not self.done:
            if self.trace.visits in updates:
                self.update_tmax(updates[self.trace.visits])
            self.visit_node()
        return self.trace


def trace_ray(ray, nodes, root=0, updates=None):
    return RayTraversal(ray, nodes, root).run(updates)


def reachable_leaves(ray, nodes, root=0):
    """Leaves reached without overflow or updates, a superset of what a run with updates emits."""
    found = set()
    pending = [root]
    seen = set()
    while pending:
        address = pending.pop()
        if address in seen:
            continue
        seen.add(address)
        for result in test_node(nodes[address // NODE_BYTES], ray):
            if result.kind == RESULT_POP:
                continue
            if result.leaf:
                found.add(result.reference)
            else:
                pending.append(result.reference)
    return found
