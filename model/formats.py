"""Bit formats of rays, nodes, stack entries and outputs."""

from dataclasses import dataclass, field


def field_get(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def to_signed(value, width):
    return value - (1 << width) if value & (1 << (width - 1)) else value


def hex_line(word, width):
    return format(word, "0{}x".format((width + 3) // 4))


@dataclass
class Ray:
    origin: tuple
    inverse: tuple
    tmin: int
    tmax: int
    time: int
    tag: int = 0

    def pack(self):
        word = 0
        for axis in range(3):
            word |= (self.origin[axis] & 0xFFFFFFFF) << (32 * axis)
            word |= (self.inverse[axis] & 0xFFFFFFFF) << (96 + 32 * axis)
        word |= (self.tmin & 0xFFFFFFFF) << 192
        word |= (self.tmax & 0xFFFFFFFF) << 224
        word |= (self.time & 0xFFFF) << 256
        word |= (self.tag & 0xFFFF) << 272
        return word

    @classmethod
    def unpack(cls, word):
        return cls(tuple(field_get(word, 32 * axis, 32) for axis in range(3)),
                   tuple(field_get(word, 96 + 32 * axis, 32) for axis in range(3)),
                   field_get(word, 192, 32), field_get(word, 224, 32),
                   field_get(word, 256, 16), field_get(word, 272, 16))


@dataclass
class Child:
    time_low: int = 0
    time_high: int = 0
    bounds: tuple = (0, 0, 0, 0, 0, 0)
    reference: int = 0
    type: int = 0

    def pack(self):
        word = (self.time_low & 0xFF) | (self.time_high & 0xFF) << 8
        for index, bound in enumerate(self.bounds):
            word |= (bound & 0xFF) << (16 + 8 * index)
        word |= (self.reference & 0xFFFFFFFF) << 64
        word |= (self.type & 0xFF) << 96
        return word

    @classmethod
    def unpack(cls, word):
        return cls(field_get(word, 0, 8), field_get(word, 8, 8),
                   tuple(field_get(word, 16 + 8 * index, 8) for index in range(6)),
                   field_get(word, 64, 32), field_get(word, 96, 8))


@dataclass
class Node:
    origin: tuple
    scale: tuple
    time_base: int = 0
    time_scale: int = 0xFFFF
    children: list = field(default_factory=lambda: [Child() for _ in range(4)])

    def header(self):
        word = 0
        for axis in range(3):
            word |= (self.origin[axis] & 0xFFFFFFFF) << (32 * axis)
            word |= (self.scale[axis] & 0xFF) << (96 + 8 * axis)
        word |= (self.time_base & 0xFFFF) << 120
        word |= (self.time_scale & 0xFFFF) << 136
        return word

    def pack(self):
        word = self.header()
        for index, child in enumerate(self.children):
            word |= child.pack() << (152 + 104 * index)
        return word

    @classmethod
    def unpack(cls, word):
        return cls(tuple(field_get(word, 32 * axis, 32) for axis in range(3)),
                   tuple(to_signed(field_get(word, 96 + 8 * axis, 8), 8) for axis in range(3)),
                   field_get(word, 120, 16), field_get(word, 136, 16),
                   [Child.unpack(field_get(word, 152 + 104 * index, 104)) for index in range(4)])


# Stack entry, leaf candidate, completion

def pack_stack_entry(reference, distance, leaf):
    return (reference & 0xFFFFFFFF) | (distance & 0x7FFFF) << 32 | int(leaf) << 51


def unpack_stack_entry(word):
    return field_get(word, 0, 32), field_get(word, 32, 19), bool(field_get(word, 51, 1))


def pack_leaf_candidate(tag, slot, reference, distance, time):
    return ((tag & 0xFFFF) | (slot & 0x7F) << 16 | (reference & 0xFFFFFFFF) << 23
            | (distance & 0x7FFFF) << 55 | (time & 0xFFFF) << 74)


def unpack_leaf_candidate(word):
    return {"tag": field_get(word, 0, 16), "slot": field_get(word, 16, 7),
            "reference": field_get(word, 23, 32), "distance": field_get(word, 55, 19),
            "time": field_get(word, 74, 16)}


def pack_completion(tag, slot, overflow):
    return (tag & 0xFFFF) | (slot & 0x7F) << 16 | int(overflow) << 23


def unpack_completion(word):
    return {"tag": field_get(word, 0, 16), "slot": field_get(word, 16, 7),
            "overflow": bool(field_get(word, 23, 1))}


# Case file lines

EXPECT_LEAF = 1
EXPECT_COMPLETION = 2

TILE_RAY = 1
TILE_NODE = 2
TILE_UPDATE = 3

RESULT_PUSH = 0
RESULT_VISIT = 1
RESULT_POP = 2


def expect_leaf_line(tag, reference, distance):
    return EXPECT_LEAF << 76 | (tag & 0xFFFF) << 60 | (reference & 0xFFFFFFFF) << 28 | (distance & 0x7FFFF) << 8


def expect_completion_line(tag, overflow):
    return EXPECT_COMPLETION << 76 | (tag & 0xFFFF) << 60 | int(overflow)


def tile_in_line(kind, slot, data):
    return (kind & 0xF) << 572 | (slot & 0xF) << 568 | (data & ((1 << 568) - 1))


def tile_out_line(kind, slot, leaf, reference, distance):
    return (1 << 60 | (kind & 0x3) << 56 | (slot & 0x7) << 52 | int(leaf) << 51
            | (distance & 0x7FFFF) << 32 | (reference & 0xFFFFFFFF))
