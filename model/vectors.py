from dataclasses import dataclass

from model.distance import INST_NONE
from model.traversal import INSTANCE, INTERNAL, Ray, TraversalError

MAGIC = 0x52545531
HEADER_WORDS = 8
RAY_WORDS = 20
ENTRY_WORDS = 20
PRIMITIVE_WORDS = 2


@dataclass
class Expected:
    found: bool
    incomplete: bool
    t: int
    primitive: int
    instance: int


@dataclass
class Record:
    ray: Ray
    expected: Expected
    entries: list
    steps: int


def entry_words(entry, first_primitive):
    words = [0] * ENTRY_WORDS
    words[0] = entry.pointer
    words[1] = entry.context
    words[2] = entry.kind
    words[17] = entry.level
    if entry.kind == INTERNAL:
        words[3] = entry.mask
        words[5:11] = entry.pointers
        words[11:17] = entry.distances
    elif entry.kind == INSTANCE:
        words[3] = entry.root
        words[4] = entry.instance
        words[5:11] = entry.object_ray
    else:
        words[3] = first_primitive
        words[4] = len(entry.primitives)
    return words


def write(path, comments, root, restart_limit, depth, records):
    entries = []
    primitives = []
    ray_words = []
    placed = {}
    for record in records:
        ray = record.ray
        expected = record.expected
        # rays that share one scene view share one range of node entries
        first_entry = placed.get(id(record.entries))
        if first_entry is None:
            first_entry = len(entries)
            placed[id(record.entries)] = first_entry
            for entry in record.entries:
                entries.append(entry_words(entry, len(primitives)))
                if entry.kind not in (INTERNAL, INSTANCE):
                    primitives.extend(entry.primitives)
        status = int(expected.found) | int(expected.incomplete) << 1
        ray_words.append([ray.ray_id & 0xFFFF, ray.flags & 0xFFF, *ray.origin, *ray.direction, ray.tmin, ray.tmax,
                          status, expected.t, expected.primitive, expected.instance,
                          first_entry, len(record.entries), record.steps, 0, 0, 0])

    header = [MAGIC, len(records), len(entries), len(primitives), root, restart_limit, depth, 0]
    with open(path, "w") as out:
        for line in comments:
            out.write(f"// {line}\n" if line else "//\n")
        for word in header:
            out.write(f"{word:08x}\n")
        for words in ray_words:
            for word in words:
                out.write(f"{word:08x}\n")
        for words in entries:
            for word in words:
                out.write(f"{word:08x}\n")
        for t, primitive in primitives:
            out.write(f"{t:08x}\n{primitive:08x}\n")


@dataclass
class FileEntry:
    kind: int
    pointer: int
    context: int
    level: int = 0
    mask: int = 0
    pointers: tuple = ()
    distances: tuple = ()
    primitives: tuple = ()
    root: int = 0
    instance: int = INST_NONE
    object_ray: tuple = ()


class CaseFile:
    def __init__(self, path):
        words = []
        with open(path) as source:
            for line in source:
                line = line.split("//", 1)[0].strip()
                if line:
                    words.append(int(line, 16))
        if len(words) < HEADER_WORDS or words[0] != MAGIC:
            raise TraversalError(f"{path}: bad magic")
        rays, entry_count, primitive_count = words[1:4]
        self.root = words[4]
        self.restart_limit = words[5]
        self.depth = words[6]
        size = HEADER_WORDS + RAY_WORDS * rays + ENTRY_WORDS * entry_count + PRIMITIVE_WORDS * primitive_count
        if len(words) != size:
            raise TraversalError(f"{path}: {len(words)} words, header gives {size}")

        entry_base = HEADER_WORDS + RAY_WORDS * rays
        primitive_base = entry_base + ENTRY_WORDS * entry_count
        self.rays = []
        self.expected = []
        self.steps = []
        self.entries = []
        for index in range(rays):
            word = words[HEADER_WORDS + RAY_WORDS * index:HEADER_WORDS + RAY_WORDS * (index + 1)]
            self.rays.append(Ray(word[0], word[1], tuple(word[2:5]), tuple(word[5:8]), word[8], word[9]))
            self.expected.append(Expected(bool(word[10] & 1), bool(word[10] & 2), word[11], word[12], word[13]))
            self.steps.append(word[16])
            table = {}
            for number in range(word[14], word[14] + word[15]):
                fields = words[entry_base + ENTRY_WORDS * number:entry_base + ENTRY_WORDS * (number + 1)]
                entry = FileEntry(fields[2], fields[0], fields[1], fields[17])
                if entry.kind == INTERNAL:
                    entry.mask = fields[3]
                    entry.pointers = tuple(fields[5:11])
                    entry.distances = tuple(fields[11:17])
                elif entry.kind == INSTANCE:
                    entry.root = fields[3]
                    entry.instance = fields[4]
                    entry.object_ray = tuple(fields[5:11])
                else:
                    first = primitive_base + PRIMITIVE_WORDS * fields[3]
                    entry.primitives = tuple((words[first + 2 * q], words[first + 2 * q + 1]) for q in range(fields[4]))
                key = (entry.context, entry.pointer)
                if key in table:
                    raise TraversalError(f"{path}: ray {index} holds node {entry.pointer:07x} twice")
                table[key] = entry
            self.entries.append(table)

    def lookup(self, index):
        table = self.entries[index]

        def find(context, pointer):
            entry = table.get((context, pointer))
            if entry is None:
                raise TraversalError(f"ray {index}: no entry for node {pointer:07x} in context {context:05x}")
            return entry
        return find
