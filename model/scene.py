import random
from dataclasses import dataclass, field

from model.distance import DIST_INF, INST_NONE, add, clean_dist, is_nan, to_bits
from model.traversal import CHILDREN, INSTANCE, INTERNAL, LAST_LEVEL, TraversalError

LEAF = 1
POINTER_MASK = (1 << 25) - 1
PRIMITIVE_MASK = (1 << 24) - 1


def raw(number):
    if isinstance(number, float):
        return to_bits(number)
    return number & 0xFFFFFFFF


@dataclass
class Layout:
    width: tuple = (2, 6)
    terminal_from: int = 2
    terminal_share: float = 0.3
    max_depth: int = 8
    instance_share: float = 0.0
    primitives: tuple = (1, 4)
    rich: bool = False

    def kinds(self, rng, depth):
        if self.rich:
            kinds = [INTERNAL, INTERNAL, INTERNAL, LEAF, LEAF, INSTANCE if self.instance_share else LEAF]
            if depth + 1 >= self.max_depth:
                kinds = [INSTANCE if self.instance_share and i % 2 else LEAF for i in range(CHILDREN)]
            rng.shuffle(kinds)
            return kinds

        count = rng.randint(*self.width)
        kinds = []
        for _ in range(count):
            terminal = depth + 1 >= self.max_depth
            if depth + 1 >= self.terminal_from and rng.random() < self.terminal_share:
                terminal = True
            if not terminal:
                kinds.append(INTERNAL)
            elif rng.random() < self.instance_share:
                kinds.append(INSTANCE)
            else:
                kinds.append(LEAF)
        kinds += [None] * (CHILDREN - count)
        rng.shuffle(kinds)
        return kinds


class Hierarchy:
    def __init__(self, name, layout, bottom=()):
        self.name = name
        self.layout = layout
        self.bottom = list(bottom)


class Node:
    def __init__(self, pointer, kind, hierarchy, depth):
        self.pointer = pointer
        self.kind = kind
        self.hierarchy = hierarchy
        self.depth = depth
        self.primitives = []
        self.bottom = None
        self.instance = INST_NONE
        self.slots = None


class Scene:
    def __init__(self, seed, name):
        self.seed = seed
        self.name = name
        self.nodes = {}
        self.pointer_count = 0
        self.primitive_count = 0
        self.instance_count = 0

    def new_pointer(self):
        while True:
            pointer = (self.pointer_count * 0x0B5AD4F + 0x1D3C2A7 + self.seed * 0x2F1) & POINTER_MASK
            self.pointer_count += 1
            if pointer and pointer not in self.nodes:
                return pointer

    def new_primitive(self):
        while True:
            primitive = (self.primitive_count * 0x9E3779 + 0x51ED27 + self.seed * 0x1F7) & PRIMITIVE_MASK
            self.primitive_count += 1
            if primitive:
                return primitive

    def new_instance(self):
        while True:
            instance = (self.instance_count * 0x6F4A7 + 0x3A5 + self.seed * 0x9D) & INST_NONE
            self.instance_count += 1
            if instance != INST_NONE:
                return instance

    def add_node(self, kind, hierarchy, depth):
        node = Node(self.new_pointer(), kind, hierarchy, depth)
        self.nodes[node.pointer] = node
        return node

    def hierarchy(self, name, layout, bottom=()):
        hierarchy = Hierarchy(name, layout, bottom)
        hierarchy.root = self.add_node(INTERNAL, hierarchy, 0)
        return hierarchy

    def children(self, node):
        if node.kind != INTERNAL:
            raise TraversalError(f"node {node.pointer:07x} has no children")
        if node.slots is not None:
            return node.slots

        layout = node.hierarchy.layout
        rng = random.Random(f"{self.seed}/{self.name}/structure/{node.pointer}")
        node.slots = []
        for kind in layout.kinds(rng, node.depth):
            if kind is None:
                node.slots.append(None)
                continue
            child = self.add_node(kind, node.hierarchy, node.depth + 1)
            if kind == LEAF:
                child.primitives = [self.new_primitive() for _ in range(rng.randint(*layout.primitives))]
            elif kind == INSTANCE:
                child.bottom = rng.choice(node.hierarchy.bottom).root
                child.instance = self.new_instance()
            node.slots.append(child)
        return node.slots


@dataclass
class Entry:
    kind: int
    pointer: int
    context: int
    level: int
    bound: int
    mask: int = 0
    pointers: list = field(default_factory=lambda: [0] * CHILDREN)
    distances: list = field(default_factory=lambda: [0] * CHILDREN)
    primitives: list = field(default_factory=list)
    root: int = 0
    instance: int = INST_NONE
    object_ray: tuple = (0,) * 6


@dataclass
class Policy:
    valid: tuple = (0.05, 0.65, 0.22, 0.06, 0.02, 0.0, 0.0)
    prefer: tuple = (1.0, 1.0, 1.0)
    spacing: float = 1.0
    hit: float = 0.7
    hit_spacing: float = 0.5
    alive: float = 1.0
    special: float = 0.0
    tie: float = 0.0


SPECIAL_DISTANCES = (0x80000000, 0xBF800000, 0xFF800000, 0x7FC00000, 0xFFC00001, 0x7F800001, DIST_INF)


class RayView:
    def __init__(self, scene, key, tmax, policy=None):
        self.scene = scene
        self.key = key
        self.tmax = clean_dist(tmax)
        self.policy = policy or Policy()
        self.entries = {}
        self.pending = {}
        self.used = set()
        self.offer(scene.top.root, INST_NONE, 0, 0)

    def rng(self, context, pointer, purpose):
        return random.Random(f"{self.scene.seed}/{self.key}/{context}/{pointer}/{purpose}")

    def lookup(self, context, pointer):
        entry = self.entries.get((context, pointer))
        if entry is None:
            if (context, pointer) not in self.pending:
                raise TraversalError(f"no entry for node {pointer:07x} in context {context:05x}")
            node, level, bound, alive = self.pending.pop((context, pointer))
            entry = self.expand(node, context, level, bound, alive)
        return entry

    def unique(self, t):
        cleaned = clean_dist(t)
        if cleaned == DIST_INF:
            return t
        if cleaned not in self.used:
            self.used.add(cleaned)
            return t
        while cleaned in self.used:
            cleaned += 1
        self.used.add(cleaned)
        return cleaned

    def object_ray(self, rng):
        return tuple(to_bits(rng.uniform(-4.0, 4.0)) for _ in range(6))

    def blank(self, node, context, level, bound):
        entry = Entry(node.kind, node.pointer, context, level, bound)
        rng = self.rng(context, node.pointer, "blank")
        if node.kind == INTERNAL:
            for slot, child in enumerate(self.scene.children(node)):
                entry.pointers[slot] = child.pointer if child else 0
                entry.distances[slot] = to_bits(rng.uniform(0.0, 8.0))
        elif node.kind == LEAF:
            entry.primitives = [(DIST_INF, primitive) for primitive in node.primitives]
        else:
            entry.root = node.bottom.pointer
            entry.instance = node.instance
            entry.object_ray = self.object_ray(rng)
        self.entries[(context, node.pointer)] = entry
        return entry

    def offer(self, node, context, level, bound, alive=True):
        self.pending[(context, node.pointer)] = (node, level, bound, alive)

    def expand(self, node, context, level, bound, alive):
        policy = self.policy
        entry = self.blank(node, context, level, bound)
        rng = self.rng(context, node.pointer, "expand")

        if node.kind == INSTANCE:
            self.offer(node.bottom, node.instance, level, bound, alive)
            return entry

        if node.kind == LEAF:
            for index, (_, primitive) in enumerate(entry.primitives):
                if not alive or rng.random() >= policy.hit:
                    continue
                t = add(bound, rng.expovariate(1.0 / policy.hit_spacing))
                if policy.special and rng.random() < policy.special:
                    # a time that cleans to zero is only allowed when every entry above it is zero
                    choices = (0x7FC00000, 0xFFC00000, DIST_INF) + ((0x80000000, 0xC0000000) if bound == 0 else ())
                    t = rng.choice(choices)
                entry.primitives[index] = (self.unique(t), primitive)
            return entry

        slots = [slot for slot, child in enumerate(self.scene.children(node)) if child]
        if level == LAST_LEVEL:
            return entry
        weights = list(policy.valid[:len(slots) + 1])
        count = rng.choices(range(len(weights)), weights)[0] if sum(weights) else 0
        chosen = []
        children = self.scene.children(node)
        for _ in range(count):
            kind_weight = [policy.prefer[min(children[slot].kind, 2)] for slot in slots]
            if not sum(kind_weight):
                break
            slot = rng.choices(slots, kind_weight)[0]
            slots.remove(slot)
            chosen.append(slot)

        first_alive = True
        for slot in chosen:
            child = children[slot]
            entry.mask |= 1 << slot
            if not alive:
                entry.distances[slot] = self.beyond(rng)
                continue
            distance = add(bound, rng.expovariate(1.0 / policy.spacing))
            if policy.tie and rng.random() < policy.tie and entry.mask & ~(1 << slot):
                others = [s for s in range(CHILDREN) if entry.mask >> s & 1 and s != slot]
                distance = entry.distances[rng.choice(others)]
                if is_nan(distance) or clean_dist(distance) == DIST_INF:
                    distance = add(bound, 0.0)
            if policy.special and rng.random() < policy.special:
                distance = rng.choice(SPECIAL_DISTANCES)
            entry.distances[slot] = distance
            child_alive = first_alive or rng.random() < policy.alive
            first_alive = False
            cleaned = clean_dist(distance)
            if cleaned != DIST_INF:
                self.offer(child, context, level + 1, max(bound, cleaned), child_alive)
        return entry

    def beyond(self, rng):
        if self.tmax == DIST_INF:
            return DIST_INF
        return add(self.tmax, rng.choice((0.0, rng.uniform(0.0, 4.0))))


class Handle:
    def __init__(self, view, node, context, level, bound):
        self.view = view
        self.node = node
        self.context = context
        self.level = level
        self.bound = bound
        self.entry = view.blank(node, context, level, bound)

    def slot_of(self, kind, slot):
        children = self.view.scene.children(self.node)
        if slot is not None:
            if children[slot] is None or kind is not None and children[slot].kind != kind:
                raise TraversalError(f"slot {slot} of node {self.node.pointer:07x} does not hold that kind")
            return slot
        for index, child in enumerate(children):
            if child and not self.entry.mask >> index & 1 and (kind is None or child.kind == kind):
                return index
        raise TraversalError(f"node {self.node.pointer:07x} has no free child of kind {kind}")

    def child(self, distance, kind=None, slot=None, masked=True):
        slot = self.slot_of(kind, slot)
        child = self.view.scene.children(self.node)[slot]
        distance = raw(distance)
        self.entry.distances[slot] = distance
        if not masked:
            return None
        self.entry.mask |= 1 << slot
        bound = max(self.bound, clean_dist(distance)) if clean_dist(distance) != DIST_INF else DIST_INF
        return Handle(self.view, child, self.context, self.level + 1, bound)

    def internal(self, distance, slot=None):
        return self.child(distance, INTERNAL, slot)

    def leaf(self, distance, *times, slot=None):
        handle = self.child(distance, LEAF, slot)
        handle.hits(*times)
        return handle

    def instance(self, distance, slot=None, bottom=None):
        if bottom is not None and slot is None:
            for index, child in enumerate(self.view.scene.children(self.node)):
                free = not self.entry.mask >> index & 1
                if child and child.kind == INSTANCE and child.bottom is bottom.root and free:
                    slot = index
                    break
            else:
                raise TraversalError(f"node {self.node.pointer:07x} has no instance of that hierarchy")
        return self.child(distance, INSTANCE, slot)

    def hits(self, *times):
        primitives = self.entry.primitives
        if len(times) > len(primitives):
            raise TraversalError(f"leaf {self.node.pointer:07x} holds only {len(primitives)} primitives")
        for index, t in enumerate(times):
            primitives[index] = (raw(t), primitives[index][1])
        return self

    def enter(self):
        return Handle(self.view, self.node.bottom, self.node.instance, self.level, self.bound)

    def random(self, alive=True):
        del self.view.entries[(self.context, self.node.pointer)]
        self.view.offer(self.node, self.context, self.level, self.bound, alive)
        return self

    def primitive(self, index=0):
        return self.entry.primitives[index][1]


def script(view):
    root = view.scene.top.root
    return Handle(view, root, INST_NONE, 0, 0)
