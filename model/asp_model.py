#!/usr/bin/env python3
"""Bit-exact reference model of the Pontoise-ASP spill format and ring layout."""

import argparse
import random
import sys
from collections import namedtuple

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
LANES = 8
WORDS_PER_BEAT = 4
WIDTH_BITS = 6
SECTION_VERTICES = 128
MAX_VERTICES = 256
MAX_ATTRIBUTES = 16
GROUP_SIZES = (4, 8, 16)
BEATS_PER_PAGE = 128
MAX_BURST_BEATS = 16
STAGE_WORDS = 512
QUADS = 4
STATUS_DATA = 0
STATUS_ERROR = 1
STATUS_RETRY = 2

# One ingress vector as seen on ing_*
Vector = namedtuple("Vector", "meshlet attr last_vertex last_attr data")

# vertices[a][v] is the 8-component tuple of vertex v of the a-th attribute sent
Meshlet = namedtuple("Meshlet", "tag attrs vertices")

Section = namedtuple("Section", "tag attr first count last vertices")

Burst = namedtuple("Burst", "tag offset beats address")

# One beat on ras_*
OutputBeat = namedtuple("OutputBeat", "status data meshlet attr vertex high last")


class FormatError(Exception):
    pass


# Lane code

def zigzag(value, previous):
    delta = (value - previous) & MASK32
    if delta & 0x80000000:
        delta -= 1 << 32
    return ((delta << 1) ^ (delta >> 31)) & MASK32


def unzigzag(code, previous):
    delta = (code >> 1) ^ -(code & 1)
    return (previous + delta) & MASK32


def lane_bits(values, group_size):
    """Return the lane stream as one integer and its length in bits."""
    codes = []
    previous = 0
    for value in values:
        codes.append(zigzag(value, previous))
        previous = value

    stream = 0
    bits = 0
    for start in range(0, len(codes), group_size):
        group = codes[start:start + group_size]
        merged = 0
        for code in group:
            merged |= code
        width = merged.bit_length()
        stream |= width << bits
        bits += WIDTH_BITS
        for code in group:
            stream |= code << bits
            bits += width
    return stream, bits


def pack_lane(values, group_size):
    if not values:
        raise ValueError("a lane stream needs at least one value")
    stream, bits = lane_bits(values, group_size)
    count = (bits + 63) // 64
    return [(stream >> (64 * i)) & MASK64 for i in range(count)]


def unpack_lane(words, count, group_size):
    stream = 0
    for i, word in enumerate(words):
        stream |= (word & MASK64) << (64 * i)
    total = 64 * len(words)

    values = []
    position = 0
    previous = 0
    while len(values) < count:
        if position + WIDTH_BITS > total:
            raise FormatError("lane stream ends inside a group width")
        width = (stream >> position) & ((1 << WIDTH_BITS) - 1)
        position += WIDTH_BITS
        if width > 32:
            raise FormatError("group width %d above 32" % width)
        size = min(group_size, count - len(values))
        if position + size * width > total:
            raise FormatError("lane stream ends inside a group")
        merged = 0
        for _ in range(size):
            code = (stream >> position) & ((1 << width) - 1)
            position += width
            merged |= code
            previous = unzigzag(code, previous)
            values.append(previous)
        if merged.bit_length() != width:
            raise FormatError("group width %d, values need %d" % (width, merged.bit_length()))

    if (position + 63) // 64 != len(words):
        raise FormatError("lane has %d words for %d bits" % (len(words), position))
    if stream >> position:
        raise FormatError("lane padding is not zero")
    return values


# Section headers

def header0(counts):
    word = 0
    for lane, count in enumerate(counts):
        if not 1 <= count <= 255:
            raise ValueError("lane word count %d out of range" % count)
        word |= count << (8 * lane)
    return word


def header1(count, first, attr, last, group_size, tag):
    return ((count - 1)
            | (first << 8)
            | (attr << 16)
            | (int(last) << 20)
            | (group_size << 24)
            | (tag << 32))


def decode_header0(word):
    return [(word >> (8 * lane)) & 0xFF for lane in range(LANES)]


def decode_header1(word):
    reserved = word & ~((0x7F) | (0xFF << 8) | (0xF << 16) | (1 << 20) | (0x1F << 24) | (0xFF << 32))
    if reserved & MASK64:
        raise FormatError("header 1 reserved bits set: %016x" % word)
    return {
        "count": (word & 0x7F) + 1,
        "first": (word >> 8) & 0xFF,
        "attr": (word >> 16) & 0xF,
        "last": (word >> 20) & 1,
        "group_size": (word >> 24) & 0x1F,
        "tag": (word >> 32) & 0xFF,
    }


# Sections and chunks

def meshlet_sections(meshlet):
    sections = []
    for position, attr in enumerate(meshlet.attrs):
        vertices = meshlet.vertices[position]
        for first in range(0, len(vertices), SECTION_VERTICES):
            part = vertices[first:first + SECTION_VERTICES]
            sections.append(Section(meshlet.tag, attr, first, len(part), False, part))
    sections[-1] = sections[-1]._replace(last=True)
    return sections


def lane_counts(section, group_size):
    return [len(pack_lane([vertex[lane] for vertex in section.vertices], group_size))
            for lane in range(LANES)]


def pack_section(section, group_size):
    lanes = [pack_lane([vertex[lane] for vertex in section.vertices], group_size)
             for lane in range(LANES)]
    words = [header0([len(words) for words in lanes]),
             header1(section.count, section.first, section.attr, section.last,
                     group_size, section.tag)]
    for lane_words in lanes:
        words.extend(lane_words)
    while len(words) % WORDS_PER_BEAT:
        words.append(0)
    return words


def words_to_beats(words):
    if len(words) % WORDS_PER_BEAT:
        raise ValueError("word count is not a whole number of beats")
    beats = []
    for start in range(0, len(words), WORDS_PER_BEAT):
        beat = 0
        for index in range(WORDS_PER_BEAT):
            beat |= words[start + index] << (64 * index)
        beats.append(beat)
    return beats


def beats_to_words(beats):
    return [(beat >> (64 * index)) & MASK64 for beat in beats for index in range(WORDS_PER_BEAT)]


def pack_chunk(meshlet, group_size):
    """Return the chunk as a list of sections, each a list of beats."""
    return [words_to_beats(pack_section(section, group_size))
            for section in meshlet_sections(meshlet)]


def chunk_beats(meshlet, group_size):
    return [beat for section in pack_chunk(meshlet, group_size) for beat in section]


def parse_section(words, group_size):
    """Decode one section from the front of words. Return the section and its word count."""
    if len(words) < 2:
        raise FormatError("section cut before its header")
    counts = decode_header0(words[0])
    fields = decode_header1(words[1])
    if fields["group_size"] != group_size:
        raise FormatError("group size %d, expected %d" % (fields["group_size"], group_size))
    if fields["first"] not in (0, SECTION_VERTICES):
        raise FormatError("first vertex %d" % fields["first"])
    if 0 in counts:
        raise FormatError("lane with no words")

    length = 2 + sum(counts)
    length += -length % WORDS_PER_BEAT
    if len(words) < length:
        raise FormatError("section cut after %d of %d words" % (len(words), length))

    position = 2
    lanes = []
    for count in counts:
        lanes.append(unpack_lane(words[position:position + count], fields["count"], group_size))
        position += count
    if any(words[position:length]):
        raise FormatError("section padding is not zero")

    vertices = [tuple(lanes[lane][v] for lane in range(LANES)) for v in range(fields["count"])]
    section = Section(fields["tag"], fields["attr"], fields["first"], fields["count"],
                      bool(fields["last"]), vertices)
    return section, length


def parse_stream(beats, group_size):
    """Decode a sequence of whole chunks back into meshlets."""
    words = beats_to_words(beats)
    meshlets = []
    current = None
    position = 0
    while position < len(words):
        section, length = parse_section(words[position:], group_size)
        position += length

        if current is None:
            current = Meshlet(section.tag, [], [])
        elif section.tag != current.tag:
            raise FormatError("tag %02x inside chunk of tag %02x" % (section.tag, current.tag))

        if section.first == 0:
            current.attrs.append(section.attr)
            current.vertices.append(list(section.vertices))
        else:
            if not current.attrs or current.attrs[-1] != section.attr:
                raise FormatError("second section of attribute %d has no first" % section.attr)
            if len(current.vertices[-1]) != SECTION_VERTICES:
                raise FormatError("second section after a short first one")
            current.vertices[-1].extend(section.vertices)

        if section.last:
            meshlets.append(current)
            current = None
    if current is not None:
        raise FormatError("stream ends inside the chunk of tag %02x" % current.tag)
    return meshlets


# Ingress framing

def meshlet_vectors(meshlet):
    vectors = []
    last_position = len(meshlet.attrs) - 1
    for position, attr in enumerate(meshlet.attrs):
        vertices = meshlet.vertices[position]
        for index, data in enumerate(vertices):
            last_vertex = index == len(vertices) - 1
            vectors.append(Vector(meshlet.tag, attr, last_vertex,
                                  last_vertex and position == last_position, tuple(data)))
    return vectors


def frame_ingress(vectors):
    """Split an ingress stream into meshlets as the block does, protection rules included."""
    meshlets = []
    current = None
    vertices = None
    for vector in vectors:
        if current is None:
            current = Meshlet(vector.meshlet, [], [])
        if vertices is None:
            vertices = []
            current.attrs.append(vector.attr)
            current.vertices.append(vertices)
        vertices.append(tuple(vector.data))

        if vector.last_vertex or len(vertices) == MAX_VERTICES:
            vertices = None
            if vector.last_attr or len(current.attrs) == MAX_ATTRIBUTES:
                meshlets.append(current)
                current = None
    if current is not None:
        raise FormatError("ingress stream ends inside meshlet %02x" % current.tag)
    return meshlets


def validate_meshlet(meshlet):
    if not 0 <= meshlet.tag <= 0xFF:
        raise ValueError("tag %r" % meshlet.tag)
    if not 1 <= len(meshlet.attrs) <= MAX_ATTRIBUTES:
        raise ValueError("meshlet %02x has %d attributes" % (meshlet.tag, len(meshlet.attrs)))
    counts = {len(vertices) for vertices in meshlet.vertices}
    if len(counts) != 1:
        raise ValueError("meshlet %02x has unequal vertex counts" % meshlet.tag)
    count = counts.pop()
    if not 1 <= count <= MAX_VERTICES:
        raise ValueError("meshlet %02x has %d vertices" % (meshlet.tag, count))
    for attr in meshlet.attrs:
        if not 0 <= attr <= 0xF:
            raise ValueError("attribute index %r" % attr)
    for vertices in meshlet.vertices:
        for data in vertices:
            if len(data) != LANES or any(not 0 <= value <= MASK32 for value in data):
                raise ValueError("vertex data must be 8 components of 32 bits")


# Refetch output

def refetch_beats(meshlet):
    beats = []
    sections = meshlet_sections(meshlet)
    for section in sections:
        for index, data in enumerate(section.vertices):
            vertex = section.first + index
            for high in (0, 1):
                value = 0
                for component in range(4):
                    value |= data[4 * high + component] << (32 * component)
                last = section.last and index == section.count - 1 and high == 1
                beats.append(OutputBeat(STATUS_DATA, value, meshlet.tag, section.attr,
                                        vertex, high, last))
    return beats


def status_beat(tag, status):
    return OutputBeat(status, 0, tag, 0, 0, 0, True)


# Ring layout and write bursts

def ring_beats(pages):
    return pages * BEATS_PER_PAGE


def section_bursts(tag, offset, beats, pages, base=0):
    """Split one section written at ring offset into AW bursts."""
    size = ring_beats(pages)
    bursts = []
    while beats:
        length = min(MAX_BURST_BEATS, beats, BEATS_PER_PAGE - offset % BEATS_PER_PAGE)
        bursts.append(Burst(tag, offset, length, base + 32 * offset))
        offset = (offset + length) % size
        beats -= length
    return bursts, offset


def ring_writes(meshlets, group_size, pages, base=0, head=0):
    """Bursts of a ring that never fills (frees only change timing, not the layout)."""
    bursts = []
    for meshlet in meshlets:
        for section in pack_chunk(meshlet, group_size):
            section_list, head = section_bursts(meshlet.tag, head, len(section), pages, base)
            bursts.extend(section_list)
    return bursts


def max_lane_words(group_size):
    bits = SECTION_VERTICES * 32 + -(-SECTION_VERTICES // group_size) * WIDTH_BITS
    return (bits + 63) // 64


def max_section_words(group_size):
    return 2 + LANES * max_lane_words(group_size)


def max_section_beats(group_size):
    return -(-max_section_words(group_size) // WORDS_PER_BEAT)


def max_chunk_beats(group_size):
    return 2 * MAX_ATTRIBUTES * max_section_beats(group_size)


def min_ring_pages(group_size):
    return -(-2 * max_chunk_beats(group_size) // BEATS_PER_PAGE)


# Staging placement and drain read cycles

def word_place(lane, word):
    word %= STAGE_WORDS
    quad = (word + lane) % 4
    bank = (word // 4 + 2 * (lane // 4)) % 4
    row = 32 * lane + (word // 16) % 32
    return quad, bank, row


class StagePointers:
    """Lane word pointers counted from reset, as the staging unit and the drain keep them."""

    def __init__(self):
        self.pointer = [0] * LANES

    def section_read_cycles(self, counts):
        """Read cycles of every beat of a section with these lane word counts."""
        sources = [None, None]
        for lane, count in enumerate(counts):
            for index in range(count):
                sources.append(word_place(lane, self.pointer[lane] + index))
            self.pointer[lane] = (self.pointer[lane] + count) % STAGE_WORDS
        while len(sources) % WORDS_PER_BEAT:
            sources.append(None)

        cycles = []
        for start in range(0, len(sources), WORDS_PER_BEAT):
            quads = [0] * QUADS
            banks = {}
            for place in sources[start:start + WORDS_PER_BEAT]:
                if place is None:
                    continue
                quads[place[0]] += 1
                key = (place[0], place[1])
                banks[key] = banks.get(key, 0) + 1
            cycles.append(max([1] + quads + list(banks.values())))
        return cycles


# Hex encodings for $readmemh

def ingress_hex(vector):
    value = 0
    for component, item in enumerate(vector.data):
        value |= item << (32 * component)
    value |= vector.meshlet << 256
    value |= vector.attr << 264
    value |= int(vector.last_vertex) << 268
    value |= int(vector.last_attr) << 269
    return "%068x" % value


def parse_ingress_hex(text):
    value = int(text, 16)
    data = tuple((value >> (32 * component)) & MASK32 for component in range(LANES))
    return Vector((value >> 256) & 0xFF, (value >> 264) & 0xF, bool((value >> 268) & 1),
                  bool((value >> 269) & 1), data)


def beat_hex(beat):
    return "%064x" % beat


# Self-test

def random_lane(rng, count, section_starts):
    mode = rng.randrange(7)
    if mode == 0:
        value = rng.getrandbits(32)
        return [value] * count
    if mode == 1:
        return [rng.getrandbits(32) for _ in range(count)]
    if mode == 2:
        width = rng.randrange(33)
        value = rng.getrandbits(32)
        values = []
        for _ in range(count):
            step = rng.getrandbits(width) - (1 << width >> 1) if width else 0
            value = (value + step) & MASK32
            values.append(value)
        return values
    if mode == 3:
        return [0x80000000 * (v & 1) for v in range(count)]
    if mode == 4:
        return [rng.choice((0, MASK32, 0x7FFFFFFF, 0x80000000, 1)) for _ in range(count)]
    if mode == 5:
        return incompressible_lane(rng, count, section_starts)
    return [0] * count


def incompressible_lane(rng, count, section_starts=(0, SECTION_VERTICES)):
    """Values whose every zigzag code is 32 bits wide, so every group has width 32."""
    values = []
    previous = 0
    for vertex in range(count):
        if vertex in section_starts:
            previous = 0
        high = rng.getrandbits(1)
        delta = (high << 31) | ((1 - high) << 30) | rng.getrandbits(30)
        previous = (previous + delta) & MASK32
        values.append(previous)
    return values


def random_meshlet(rng, tag=None, count=None, attrs=None):
    if count is None:
        count = rng.choice((1, 2, 7, 8, 9, 127, 128, 129, 255, 256, rng.randint(1, 256)))
    if attrs is None:
        attrs = rng.randint(1, MAX_ATTRIBUTES)
    indices = rng.sample(range(MAX_ATTRIBUTES), attrs)
    vertices = []
    for _ in indices:
        lanes = [random_lane(rng, count, (0, SECTION_VERTICES)) for _ in range(LANES)]
        vertices.append([tuple(lanes[lane][v] for lane in range(LANES)) for v in range(count)])
    if tag is None:
        tag = rng.getrandbits(8)
    return Meshlet(tag, indices, vertices)


def selftest(rounds):
    failures = []

    def check(condition, message):
        if not condition:
            failures.append(message)

    # Zigzag and a hand-packed lane
    check(zigzag(0, 0) == 0 and zigzag(MASK32, 0) == 1 and zigzag(1, 0) == 2, "zigzag small")
    check(zigzag(0x7FFFFFFF, 0) == 0xFFFFFFFE and zigzag(0x80000000, 0) == MASK32, "zigzag ends")
    check(pack_lane([5, 5, 5], 8) == [0x284], "lane [5, 5, 5] at G = 8")
    check(pack_lane([0] * 9, 8) == [0], "zero lane at G = 8")
    check(pack_lane([3, 1], 4) == [0x783] and unpack_lane([0x783], 2, 4) == [3, 1],
          "lane [3, 1] at G = 4")

    # Maximum sizes
    expected = {4: (67, 538, 135, 4320, 68), 8: (66, 530, 133, 4256, 67), 16: (65, 522, 131, 4192, 66)}
    rng = random.Random(0x5AA5)
    for group_size, sizes in expected.items():
        figures = (max_lane_words(group_size), max_section_words(group_size),
                   max_section_beats(group_size), max_chunk_beats(group_size),
                   min_ring_pages(group_size))
        check(figures == sizes, "G = %d maximum sizes %s, expected %s" % (group_size, figures, sizes))

        lanes = [incompressible_lane(rng, MAX_VERTICES) for _ in range(LANES)]
        vertices = [tuple(lanes[lane][v] for lane in range(LANES)) for v in range(MAX_VERTICES)]
        meshlet = Meshlet(0xA5, list(range(MAX_ATTRIBUTES)), [vertices] * MAX_ATTRIBUTES)
        sections = pack_chunk(meshlet, group_size)
        check(len(sections) == 2 * MAX_ATTRIBUTES, "G = %d largest chunk sections" % group_size)
        check(all(len(beats) == sizes[2] for beats in sections),
              "G = %d largest section beats" % group_size)
        beats = [beat for section in sections for beat in section]
        check(len(beats) == sizes[3], "G = %d largest chunk %d beats" % (group_size, len(beats)))
        check(parse_stream(beats, group_size) == [meshlet], "G = %d largest round trip" % group_size)

    # Random round trips through ingress framing, packing and parsing
    for group_size in GROUP_SIZES:
        rng = random.Random(1000 + group_size)
        for trial in range(rounds):
            meshlets = [random_meshlet(rng) for _ in range(rng.randint(1, 3))]
            vectors = [vector for meshlet in meshlets for vector in meshlet_vectors(meshlet)]
            lines = [ingress_hex(vector) for vector in vectors]
            framed = frame_ingress([parse_ingress_hex(line) for line in lines])
            check(framed == meshlets, "G = %d trial %d ingress framing" % (group_size, trial))

            beats = [beat for meshlet in meshlets for beat in chunk_beats(meshlet, group_size)]
            try:
                parsed = parse_stream(beats, group_size)
            except FormatError as error:
                check(False, "G = %d trial %d parse: %s" % (group_size, trial, error))
                continue
            check(parsed == meshlets, "G = %d trial %d round trip" % (group_size, trial))

            for meshlet in meshlets:
                output = refetch_beats(meshlet)
                check(len(output) == 2 * len(meshlet.attrs) * len(meshlet.vertices[0])
                      and output[-1].last and sum(beat.last for beat in output) == 1,
                      "G = %d trial %d refetch beats" % (group_size, trial))

    # Ingress protection: vertex 255 and attribute 16 end without their flags
    rng = random.Random(7)
    meshlet = random_meshlet(rng, tag=0x33, count=MAX_VERTICES, attrs=MAX_ATTRIBUTES)
    vectors = [vector._replace(last_vertex=False, last_attr=False)
               for vector in meshlet_vectors(meshlet)]
    check(frame_ingress(vectors) == [meshlet], "ingress protection")

    # Corruption is caught
    meshlet = random_meshlet(rng, tag=0x44, count=20, attrs=2)
    words = beats_to_words(chunk_beats(meshlet, 8))
    for index, flip in ((1, 1 << 50), (2, 1 << 63), (len(words) - 1, 1)):
        broken = list(words)
        broken[index] ^= flip
        try:
            parsed = parse_stream(words_to_beats(broken), 8)
            check(parsed != [meshlet], "corrupted word %d accepted" % index)
        except FormatError:
            pass

    # Staging placement
    for lane in range(LANES):
        for word in range(STAGE_WORDS):
            quads = {word_place(lane, word + step)[0] for step in range(4)}
            banks = {word_place(lane, word + step)[:2] for step in range(16)}
            check(len(quads) == 4 and len(banks) == 16, "lane %d word %d spread" % (lane, word))
    for word in range(STAGE_WORDS):
        banks = {word_place(lane, word)[:2] for lane in range(LANES)}
        check(len(banks) == LANES, "word %d of the eight lanes" % word)
    rows = {(word_place(lane, word)[:2], word_place(lane, word)[2])
            for lane in range(LANES) for word in range(STAGE_WORDS)}
    check(len(rows) == LANES * STAGE_WORDS, "bank rows overlap")

    # Bursts never cross a page and never exceed 16 beats
    bursts, head = section_bursts(1, 120, 40, 2)
    check([(b.offset, b.beats) for b in bursts] == [(120, 8), (128, 16), (144, 16)] and head == 160,
          "bursts across a page")
    bursts, head = section_bursts(1, 250, 10, 2)
    check([(b.offset, b.beats) for b in bursts] == [(250, 6), (0, 4)] and head == 4,
          "bursts across the ring end")

    for message in failures:
        print("FAIL: " + message)
    checks = "%d failed" % len(failures)
    print("asp_model selftest: %d rounds per group size, %s" % (rounds, checks))
    return not failures


def decode_file(path, group_size):
    with open(path) as handle:
        beats = [int(line, 16) for line in handle if line.strip()]
    words = beats_to_words(beats)
    position = 0
    while position < len(words):
        section, length = parse_section(words[position:], group_size)
        print("beat %6d  tag %02x  attr %2d  vertices %3d..%3d  beats %3d%s"
              % (position // WORDS_PER_BEAT, section.tag, section.attr, section.first,
                 section.first + section.count - 1, length // WORDS_PER_BEAT,
                 "  last" if section.last else ""))
        position += length


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true", help="run the self-test")
    parser.add_argument("--rounds", type=int, default=40, help="random trials per group size")
    parser.add_argument("--decode", metavar="WBEATS", help="list the sections of a beat file")
    parser.add_argument("--group-size", type=int, default=8, choices=GROUP_SIZES)
    args = parser.parse_args()

    if args.decode:
        try:
            decode_file(args.decode, args.group_size)
        except FormatError as error:
            print("format error: %s" % error)
            return 1
        return 0
    if args.selftest:
        return 0 if selftest(args.rounds) else 1
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
