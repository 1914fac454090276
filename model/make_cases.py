import argparse
import dataclasses
import os
import random
import re
import sys

from model.cases import ACCEPTED_DEPTHS, check_geometry, evaluate
from model.distance import DIST_INF, INST_NONE, NEGATIVE_ZERO, QUIET_NAN, clean_dist, to_bits
from model.scene import LEAF, Layout, Policy, RayView, Scene, raw, script
from model.traversal import CHILDREN, INSTANCE, INTERNAL, LAST_LEVEL, TERMINATE_ON_FIRST_HIT, Ray, TraversalError
from model.vectors import Record, write

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE = os.path.join(REPOSITORY, "rtl", "rtu_pkg.sv")
WORKLOAD_LIMIT = 4 * 1024 * 1024

NEGATIVE_ONE = 0xBF800000
NEGATIVE_INF = 0xFF800000
NEGATIVE_NAN = 0xFFC00000
SIGNALLING_NAN = 0x7F800001
SMALLEST = 0x00000001
ANY = object()


def package_depth():
    with open(PACKAGE) as source:
        match = re.search(r"localparam\s+int\s+STACK_DEPTH\s*=\s*(\d+)\s*;", source.read())
    if not match:
        sys.exit(f"make_cases: STACK_DEPTH not found in {PACKAGE}")
    return int(match.group(1))


class CaseSet:
    def __init__(self, name, seed, scene, depth, restart_limit=0):
        self.name = name
        self.seed = seed
        self.scene = scene
        self.depth = depth
        self.restart_limit = restart_limit
        self.rng = random.Random(f"{seed}/{name}/rays")
        self.candidates = 0
        self.kept = []

    def geometry(self):
        origin = tuple(to_bits(self.rng.uniform(-50.0, 50.0)) for _ in range(3))
        direction = tuple(to_bits(self.rng.uniform(-1.0, 1.0)) for _ in range(3))
        return origin, direction

    def ray(self, tmin=0.0, tmax=DIST_INF, flags=0, policy=None):
        flags |= self.rng.getrandbits(11) << 1
        ray = Ray(0, flags, *self.geometry(), raw(tmin), raw(tmax))
        view = RayView(self.scene, f"{self.name}/{self.candidates}", ray.tmax, policy)
        view.ray = ray
        self.candidates += 1
        return view

    def sibling(self, tmin=0.0, tmax=DIST_INF, flags=0):
        flags |= self.rng.getrandbits(11) << 1
        return Ray(0, flags, *self.geometry(), raw(tmin), raw(tmax))

    def evaluate(self, view, ray=None):
        return evaluate(view.lookup, ray or view.ray, self.scene.top.root.pointer, self.depth,
                        self.restart_limit, independent=not self.restart_limit)

    def keep(self, ray, evaluation):
        ray.ray_id = (len(self.kept) * 0x9E37 + self.seed * 0x3B + 0x1234) & 0xFFFF
        check_geometry(evaluation.entries, ray)
        self.kept.append((ray, evaluation))

    def add(self, view, expect=ANY):
        evaluation = self.evaluate(view)
        if expect is not ANY:
            wanted = (False, clean_dist(view.ray.tmax)) if expect is None else (True, clean_dist(raw(expect)))
            result = evaluation.expected
            if (result.found, result.t) != wanted:
                raise TraversalError(f"{self.name} ray {len(self.kept)}: expected {expect}, model gives {result}")
        self.keep(view.ray, evaluation)
        return evaluation

    def add_group(self, view, rays):
        evaluations = [self.evaluate(view, ray) for ray in rays]
        shared = []
        seen = set()
        for evaluation in evaluations:
            for entry in evaluation.entries:
                if id(entry) not in seen:
                    seen.add(id(entry))
                    shared.append(entry)
        for ray, evaluation in zip(rays, evaluations):
            evaluation.entries = shared
            self.keep(ray, evaluation)


def rich_scene(seed, name, top_depth, bottom_depth, bottoms=2):
    scene = Scene(seed, name)
    layout = Layout(rich=True, max_depth=bottom_depth, primitives=(4, 4))
    bottom = [scene.hierarchy(f"bottom{i}", layout) for i in range(bottoms)]
    top = Layout(rich=True, max_depth=top_depth, instance_share=1.0, primitives=(4, 4))
    scene.top = scene.hierarchy("top", top, bottom)
    return scene


def chain(handle, levels, distance, spacing, rng, siblings_every=0):
    for level in range(levels):
        if siblings_every and level % siblings_every == siblings_every - 1:
            handle.leaf(distance + spacing * rng.uniform(0.1, 0.9), DIST_INF)
            handle.internal(distance + spacing * rng.uniform(0.1, 0.9)).random(alive=False)
        handle = handle.internal(distance)
        distance += spacing
    return handle, distance


def build_small(seed, depth):
    cases = CaseSet("small", seed, rich_scene(seed, "small", 4, 3), depth)

    # world and instance hits
    view = cases.ray()
    script(view).leaf(0.5, 2.0)
    cases.add(view, 2.0)

    view = cases.ray()
    script(view).internal(1.0).leaf(1.5, 3.0, 2.5)
    cases.add(view, 2.5)

    view = cases.ray()
    script(view).instance(0.5).enter().leaf(1.0, 4.0)
    cases.add(view, 4.0)

    # nothing hit
    view = cases.ray()
    script(view)
    cases.add(view, None)

    view = cases.ray(tmax=2.0)
    script(view).leaf(1.0, 2.5)
    cases.add(view, None)

    # two subtrees, closest in the farther one
    for flags, expect in ((0, 3.0), (TERMINATE_ON_FIRST_HIT, 6.0)):
        view = cases.ray(flags=flags)
        root = script(view)
        root.leaf(1.0, 6.0)
        root.internal(2.0).leaf(2.5, 3.0)
        cases.add(view, expect)

    view = cases.ray(policy=Policy())
    cases.add(view)
    return cases


def build_special(seed, depth):
    scene = rich_scene(seed, "special", 5, 4)
    cases = CaseSet("special", seed, scene, depth)

    # cleaned tmin and tmax
    view = cases.ray(tmin=NEGATIVE_ZERO)
    script(view).leaf(0.0, NEGATIVE_ZERO, 1.0)
    cases.add(view, 0.0)

    view = cases.ray(tmin=NEGATIVE_ONE)
    script(view).leaf(NEGATIVE_ZERO, 0.0, 0.5)
    cases.add(view, 0.0)

    for tmin in (QUIET_NAN, NEGATIVE_NAN):
        view = cases.ray(tmin=tmin)
        root = script(view)
        root.leaf(0.5, 1.0)
        root.internal(0.7).leaf(0.8, 2.0)
        cases.add(view, None)

    for tmax in (QUIET_NAN, NEGATIVE_NAN, SIGNALLING_NAN):
        view = cases.ray(tmax=tmax)
        script(view).internal(1.0).leaf(1.5, 3.0)
        cases.add(view, 3.0)

    for tmax in (NEGATIVE_ZERO, NEGATIVE_ONE, NEGATIVE_INF):
        view = cases.ray(tmax=tmax)
        root = script(view)
        root.leaf(0.0, 1.0)
        root.leaf(NEGATIVE_ZERO, 0.0)
        cases.add(view, None)

    # special entry distances
    view = cases.ray()
    root = script(view)
    root.leaf(0.5, 3.0)
    root.internal(NEGATIVE_ZERO).leaf(1.0, 2.0)
    root.internal(0.2).leaf(0.3, 4.0)
    cases.add(view, 2.0)

    view = cases.ray()
    root = script(view)
    root.internal(QUIET_NAN).leaf(0.1, 0.5)
    root.internal(NEGATIVE_NAN).leaf(0.1, 0.6)
    root.internal(SIGNALLING_NAN).leaf(0.1, 0.7)
    root.leaf(1.0, 5.0)
    cases.add(view, 5.0)

    view = cases.ray()
    root = script(view)
    root.internal(NEGATIVE_ONE).leaf(NEGATIVE_INF, 1.5)
    root.internal(NEGATIVE_INF).leaf(0.0, 1.25)
    root.leaf(0.5, 2.5)
    cases.add(view, 1.25)

    view = cases.ray()
    root = script(view)
    root.internal(DIST_INF).leaf(0.1, 0.5)
    root.leaf(1.0, 3.0)
    cases.add(view, 3.0)

    view = cases.ray()
    root = script(view)
    root.internal(SMALLEST).leaf(SMALLEST, 1.75)
    root.internal(0.0).leaf(NEGATIVE_ZERO, 1.5)
    root.internal(NEGATIVE_ZERO).leaf(0.0, 1.0)
    cases.add(view, 1.0)

    # special primitive distances
    view = cases.ray()
    root = script(view)
    root.leaf(0.5, QUIET_NAN, 2.0, NEGATIVE_NAN)
    root.leaf(0.2, SIGNALLING_NAN, DIST_INF)
    cases.add(view, 2.0)

    view = cases.ray()
    script(view).leaf(0.0, NEGATIVE_ZERO)
    cases.add(view, 0.0)

    view = cases.ray(tmin=1.0)
    script(view).leaf(0.5, 1.0, 3.0)
    cases.add(view, 1.0)

    view = cases.ray(tmax=2.0)
    script(view).leaf(0.5, 2.0, 2.5)
    cases.add(view, None)

    view = cases.ray()
    root = script(view)
    tied = root.leaf(0.5, 2.0, 2.0, 3.0)
    evaluation = cases.add(view, 2.0)
    if evaluation.expected.primitive != tied.primitive(0):
        raise TraversalError("special: a tie inside a leaf must give the first primitive")

    view = cases.ray(tmin=0.5, tmax=4.0)
    root = script(view)
    root.leaf(0.1, 0.25, 4.0, 5.0)
    root.internal(0.2).leaf(0.3, 0.4, DIST_INF)
    cases.add(view, None)

    # ties in entry distance, all six children valid
    for flags, expect in ((0, 1.1), (TERMINATE_ON_FIRST_HIT, 1.6)):
        view = cases.ray(flags=flags)
        root = script(view)
        times = iter((1.6, 1.5, 1.4, 1.1, 1.3, 1.2))
        for slot, child in enumerate(scene.children(scene.top.root)):
            handle = root.child(1.0, slot=slot)
            if child.kind == LEAF:
                handle.hits(next(times))
            elif child.kind == INSTANCE:
                handle.enter().leaf(1.0, next(times))
            else:
                handle.leaf(1.0, next(times))
        cases.add(view, expect)

    view = cases.ray(flags=TERMINATE_ON_FIRST_HIT)
    root = script(view)
    inner = root.internal(0.5)
    inner.leaf(NEGATIVE_ZERO, 2.5)
    inner.leaf(0.0, 1.5)
    cases.add(view, 2.5)

    view = cases.ray()
    root = script(view)
    times = iter((2.8, 2.2, 2.6, 2.4, 2.9, 2.7))
    for slot, child in enumerate(scene.children(scene.top.root)):
        handle = root.child(2.0 - 0.25 * slot, slot=slot)
        if child.kind == LEAF:
            handle.hits(next(times))
        elif child.kind == INSTANCE:
            handle.enter().leaf(2.0, next(times))
        else:
            handle.leaf(2.0, next(times))
    cases.add(view, 2.2)

    # no child valid
    view = cases.ray(tmax=1.0)
    root = script(view)
    for slot in range(6):
        root.child(1.0 + slot, slot=slot).random(alive=False)
    cases.add(view, None)

    view = cases.ray()
    root = script(view)
    for slot in range(6):
        root.child(0.0, slot=slot, masked=False)
    cases.add(view, None)

    view = cases.ray()
    root = script(view)
    for slot in range(5):
        root.child(0.0, slot=slot, masked=False)
    root.child(1.0, slot=5).random()
    cases.add(view)

    # children culled at exactly the closest hit
    view = cases.ray()
    root = script(view)
    root.leaf(0.5, 2.0)
    inner = root.internal(1.0)
    inner.leaf(2.0, 2.5)
    inner.leaf(1.5, 1.9)
    cases.add(view, 1.9)

    # terminate on the first hit inside an instance
    view = cases.ray(flags=TERMINATE_ON_FIRST_HIT)
    blas = script(view).instance(0.5).enter()
    blas.leaf(0.6, 4.0)
    blas.leaf(0.7, 3.5)
    cases.add(view, 4.0)

    view = cases.ray(flags=TERMINATE_ON_FIRST_HIT)
    root = script(view)
    root.leaf(1.0, 5.0)
    root.internal(2.0).leaf(2.1, 3.0)
    cases.add(view, 5.0)

    # random rays with special values and ties
    policy = Policy(valid=(0.1, 0.3, 0.3, 0.1, 0.1, 0.05, 0.05), special=0.15, tie=0.25, alive=0.5)
    for index in range(48):
        tmin = cases.rng.choice((0.0, 0.0, NEGATIVE_ZERO, NEGATIVE_ONE, 1e-4))
        tmax = cases.rng.choice((DIST_INF, DIST_INF, QUIET_NAN, 20.0, NEGATIVE_NAN))
        flags = TERMINATE_ON_FIRST_HIT if index % 6 == 5 else 0
        cases.add(cases.ray(tmin, tmax, flags, policy))
    return cases


def build_instance(seed, depth):
    scene = rich_scene(seed, "instance", 40, 34)
    bottom = scene.top.bottom
    cases = CaseSet("instance", seed, scene, depth)
    rng = random.Random(f"{seed}/instance/script")

    # deep instance with the closest hit at level 63
    view = cases.ray()
    node, distance = chain(script(view), 29, 0.25, 0.125, rng, siblings_every=5)
    node, distance = chain(node.instance(distance).enter(), 32, distance, 0.0625, rng, siblings_every=4)
    leaf = node.leaf(distance, distance + 0.5)
    node.leaf(distance + 0.25, distance + 1.0)
    evaluation = cases.add(view, distance + 0.5)
    if leaf.level != 63 or evaluation.full.max_level != 63:
        raise TraversalError("instance: the deep hit must sit at level 63")

    # depth overflow at level 63
    view = cases.ray()
    node, distance = chain(script(view), 29, 0.5, 0.125, rng, siblings_every=7)
    node, distance = chain(node.instance(distance).enter(), 33, distance, 0.0625, rng, siblings_every=5)
    node.leaf(distance, distance + 0.5)
    evaluation = cases.add(view)
    if not evaluation.expected.incomplete or not evaluation.full.overflow or node.level != 63:
        raise TraversalError("instance: the overflow ray must end incomplete at level 63")

    # secondary rays whose own triangle lies below tmin
    view = cases.ray(tmin=1e-4)
    blas = script(view).instance(1e-7).enter()
    blas.leaf(1e-7, 2e-7, 0.75)
    blas.leaf(0.5, 0.9)
    cases.add(view, 0.75)

    view = cases.ray(tmin=1e-4)
    root = script(view)
    root.instance(1e-7).enter().leaf(1e-7, 2e-7)
    root.leaf(0.3, 0.6)
    cases.add(view, 0.6)

    view = cases.ray(tmin=1e-4)
    node, distance = chain(script(view), 30, 0.0, 1e-9, rng)
    node.instance(distance).enter().leaf(distance, 2e-7, 1e-4)
    cases.add(view, 1e-4)

    view = cases.ray(tmin=1e-4)
    script(view).instance(0.0).enter().internal(1e-7).leaf(1e-7, 2e-7)
    cases.add(view, None)

    # a hit in an instance, then leaves that only the clamped tmax culls
    for world_time, expect in ((1.7, 1.7), (1.95, 1.9)):
        view = cases.ray()
        root = script(view)
        blas = root.instance(0.25).enter()
        blas.leaf(0.5, 2.0)
        blas.leaf(1.0, 2.5)
        inner = blas.internal(1.5)
        inner.leaf(2.2, 2.3)
        inner.leaf(1.8, 1.9)
        root.leaf(1.6, world_time)
        evaluation = cases.add(view, expect)
        inside = evaluation.expected.instance != INST_NONE
        if inside != (world_time > 1.9):
            raise TraversalError("instance: the closest hit lies in the wrong space")

    # two instances of one bottom-level hierarchy
    view = cases.ray()
    root = script(view)
    owners = {}
    for slot, child in enumerate(scene.children(scene.top.root)):
        if child.kind == INTERNAL:
            instance = next(node for node in scene.children(child) if node.kind == INSTANCE)
            owners.setdefault(instance.bottom.pointer, []).append((slot, instance))
    (first_slot, first), (second_slot, second) = next(pair for pair in owners.values() if len(pair) > 1)[:2]
    hierarchy = next(h for h in bottom if h.root is first.bottom)
    root.child(0.5, slot=first_slot).instance(0.5, bottom=hierarchy).enter().leaf(0.6, 3.0)
    root.child(0.7, slot=second_slot).instance(0.7, bottom=hierarchy).enter().leaf(0.8, 2.0)
    evaluation = cases.add(view, 2.0)
    if first.instance == second.instance or evaluation.expected.instance != second.instance:
        raise TraversalError("instance: the hit must report the second instance")

    # leaving an instance and entering it again after restarts
    for blas_width, world_time, flags in ((6, 30.0, 0), (5, 30.0, 0), (6, 4.5, 0), (6, 30.0, TERMINATE_ON_FIRST_HIT)):
        view = cases.ray(flags=flags)
        node = script(view)
        for level in range(2):
            for slot, child in enumerate(scene.children(node.node)):
                if child.kind == LEAF:
                    node.leaf(0.2 + 0.1 * slot + 0.01 * level, world_time + slot + 0.1 * level, slot=slot)
            node = node.internal(0.1 + 0.01 * level)
        blas = node.instance(0.15).enter()
        times = iter([20.0 - 0.37 * k for k in range(40)])
        for slot in range(blas_width):
            child = scene.children(blas.node)[slot]
            handle = blas.child(0.2 + 0.05 * slot, slot=slot)
            if child.kind == LEAF:
                handle.hits(next(times))
                continue
            for inner_slot, grandchild in enumerate(scene.children(child)):
                inner = handle.child(0.5 + 0.05 * inner_slot, slot=inner_slot)
                if grandchild.kind == LEAF:
                    inner.hits(next(times))
                else:
                    inner.leaf(0.8, next(times))
        evaluation = cases.add(view)
        if not flags and min(evaluation.short[d].restarts for d in ACCEPTED_DEPTHS) == 0:
            raise TraversalError("instance: the re-entry ray must restart at every depth")

    # random rays entering instances at level 30 or more
    policy = Policy(prefer=(1.0, 0.4, 0.0), hit=0.5)
    for index in range(24):
        view = cases.ray(tmin=cases.rng.choice((0.0, 1e-4)), policy=policy)
        levels = 29 + index % 4
        node, distance = chain(script(view), levels, 0.125, 0.03125, rng, siblings_every=6)
        node.instance(distance).random()
        cases.add(view)

    # random rays through shallow instances
    policy = Policy(valid=(0.02, 0.5, 0.3, 0.12, 0.06, 0.0, 0.0), prefer=(1.0, 0.3, 2.0), hit=0.6, alive=0.6)
    for index in range(40):
        flags = TERMINATE_ON_FIRST_HIT if index % 5 == 4 else 0
        cases.add(cases.ray(tmin=cases.rng.choice((0.0, 1e-4)), flags=flags, policy=policy))

    # Groups of rays that leave an instance at every level and take two more world steps before the next
    # one, enough rays to fill every slot of every lane. The world steps after a leave are often parked
    # behind other rays, while reloads for other slots of the lane land.
    for levels in HOPPING_LEVELS:
        view = cases.ray()
        node = script(view)
        for level in range(levels):
            node.instance(level + 0.1).enter()
            node.leaf(level + 0.2)
            last = node.leaf(level + 0.3)
            node = node.internal(level + 0.4)
        last.hits(levels + 0.5)
        cases.add_group(view, [view.ray] + [cases.sibling() for _ in range(HOPPING_RAYS - 1)])
    return cases


HOPPING_LEVELS = (4, 6, 8)
HOPPING_RAYS = 64


def restart_scene(seed, name):
    scene = Scene(seed, name)
    bottom = [scene.hierarchy(f"bottom{i}", Layout(width=(4, 6), terminal_from=3, terminal_share=0.3, max_depth=8))
              for i in range(3)]
    top = Layout(width=(6, 6), terminal_from=4, terminal_share=0.15, max_depth=14, instance_share=0.3)
    scene.top = scene.hierarchy("top", top, bottom)
    return scene


RESTART_POLICIES = (
    Policy(valid=(0, 0, 0, 0, 0.2, 0.3, 0.5), alive=0.1, spacing=0.3, hit=0.5),
    Policy(valid=(0, 0, 0, 0.1, 0.2, 0.3, 0.4), alive=0.15, spacing=0.2, hit=0.4, tie=0.1),
    Policy(valid=(0, 0, 0.1, 0.2, 0.2, 0.2, 0.3), alive=0.2, spacing=0.5, hit=0.6),
)


DEEP_WIDTHS = (1, 1, 1, 2, 2, 3)
DEEP_POOL = 200

GENTLE_POLICY = Policy(valid=(0, 0.4, 0.3, 0.15, 0.1, 0.05, 0), alive=0.3, spacing=0.5, hit=0.6)


def restart_candidate(cases, policies=RESTART_POLICIES):
    policy = cases.rng.choice(policies)
    tmax = cases.rng.choice((DIST_INF, 50.0, 20.0))
    return cases.ray(tmin=cases.rng.choice((0.0, 1e-4)), tmax=tmax, policy=policy)


def hit_path(scene, node, levels):
    # slots from an internal node down to a leaf, at most the given number of levels
    if levels < 1:
        return None
    for slot, child in enumerate(scene.children(node)):
        if child and child.kind == LEAF:
            return [slot]
    if levels > 1:
        for slot, child in enumerate(scene.children(node)):
            if child and child.kind == INTERNAL:
                path = hit_path(scene, child, levels - 1)
                if path:
                    return [slot] + path
    return None


def deep_chain(cases, rng, bottom_level, widths):
    scene = cases.scene
    view = cases.ray()
    node = script(view)
    pending = []

    # chain of nearest children, with pending siblings that a short stack loses and finds again by restarts
    while node.level < bottom_level:
        children = scene.children(node.node)
        inner = [slot for slot, child in enumerate(children) if child and child.kind == INTERNAL]
        ends = [slot for slot, child in enumerate(children) if child and child.kind == LEAF]
        if node.level + 1 == bottom_level:
            inner = ends
        if not inner:
            return None
        fresh = [slot for slot in inner if children[slot].slots is None]
        chain_slot = rng.choice(fresh or inner)
        # siblings hold a decoy wherever an internal node can stand, since a leaf hit would hide a lost predecessor
        usable = []
        room = min(4, LAST_LEVEL - 1 - node.level)
        for slot, child in enumerate(children):
            if not child or slot == chain_slot:
                continue
            if child.kind == LEAF and node.level + 1 == LAST_LEVEL:
                usable.append(slot)
            elif child.kind == INTERNAL and hit_path(scene, child, room) and sum(map(bool, scene.children(child))) > 1:
                usable.append(slot)
        chosen = rng.sample(usable, min(len(usable), widths[node.level]))
        for rank, slot in enumerate(chosen):
            pending.append((node.level, rank, node.child(1.0 + 0.125 * rank, slot=slot)))
        node = node.child(0.5 + node.level / 256.0, slot=chain_slot)

    # Hits fall in the order the siblings are reached, deepest level first. Below every sibling but the
    # first sits a decoy child just beyond the previous hit, so a sibling that is never reached leaves
    # its successor's decoy unculled, and the decoy has no node entry.
    pending.sort(key=lambda item: (-item[0], item[1]))
    previous = None
    for index, (_, _, sibling) in enumerate(pending):
        t = 10.0 + 0.25 * (len(pending) - 1 - index)
        if sibling.node.kind == LEAF:
            sibling.hits(t)
        else:
            path = hit_path(scene, sibling.node, min(4, LAST_LEVEL - sibling.level))
            inner = sibling
            for slot in path[:-1]:
                inner = inner.internal(2.0, slot=slot)
            inner.leaf(2.0, t, slot=path[-1])
            decoy = next(slot for slot, child in enumerate(scene.children(sibling.node)) if child and slot != path[0])
            if previous is not None:
                sibling.child(previous + 0.125, slot=decoy)
        previous = t
    return view


def deep_widths(rng, bottom_level):
    # pending siblings in a band of levels, and often the full width just above the bottom
    low = rng.choice((0, rng.randint(0, bottom_level - 8)))
    high = rng.choice((bottom_level, rng.randint(low + 8, bottom_level)))
    empty = rng.choice((0.0, 0.2, 0.5))
    widths = [0] * bottom_level
    for level in range(low, high):
        widths[level] = 0 if rng.random() < empty else rng.choice(DEEP_WIDTHS)
    for level in range(bottom_level - rng.choice((0, 0, 2, 3)), bottom_level):
        widths[level] = CHILDREN - 1
    return widths


def build_restart(seed, depth):
    cases = CaseSet("restart", seed, restart_scene(seed, "restart"), depth)
    while len(cases.kept) < 64:
        if cases.candidates > 2000:
            raise TraversalError("restart: too few restart-heavy rays")
        view = restart_candidate(cases)
        try:
            evaluation = cases.evaluate(view)
        except TraversalError as error:
            if "passed" not in str(error):
                raise
            continue
        if evaluation.short[max(ACCEPTED_DEPTHS)].restarts >= 1 and evaluation.short[min(ACCEPTED_DEPTHS)].steps <= 320:
            cases.keep(view.ray, evaluation)

    # The top only grows deep below nodes that the rays above never expanded, so they keep their scene.
    cases.scene.top.layout = dataclasses.replace(cases.scene.top.layout, max_depth=LAST_LEVEL)
    rng = random.Random(f"{seed}/restart/deep")
    pool = []
    while len(pool) < DEEP_POOL:
        bottom_level = LAST_LEVEL if len(pool) % 4 == 3 else rng.randint(24, LAST_LEVEL)
        view = deep_chain(cases, rng, bottom_level, deep_widths(rng, bottom_level))
        if view is not None:
            evaluation = cases.evaluate(view)
            pool.append((set(evaluation.short[depth].restart_levels), view.ray, evaluation))

    # Greedy cover of the restart levels at the design's stack depth. Level 62 is left out, because the
    # one level below it cannot push enough entries to lose the ones of level 62.
    missing = set(range(LAST_LEVEL - 1))
    while missing:
        levels, ray, evaluation = max(pool, key=lambda item: (len(item[0] & missing), -item[2].short[depth].steps))
        if not levels & missing:
            break
        missing -= levels
        cases.keep(ray, evaluation)
    if missing:
        raise TraversalError(f"restart: no ray restarts at level {' '.join(map(str, sorted(missing)))}")
    return cases


def build_limit(seed, depth):
    limit = 2
    cases = CaseSet("limit", seed, restart_scene(seed, "limit"), depth, restart_limit=limit)
    quota = {0: 3, 1: 4, 2: 6, 3: 6, 4: 4, 6: 4, 8: 3}
    wanted = dict(quota)
    while any(wanted.values()):
        if cases.candidates > 4000:
            raise TraversalError(f"limit: restart counts still wanted {wanted}")
        view = restart_candidate(cases, RESTART_POLICIES + (GENTLE_POLICY,) * 3)
        unlimited = evaluate(view.lookup, view.ray, cases.scene.top.root.pointer, depth)
        restarts = unlimited.short[depth].restarts
        bucket = max(k for k in quota if k <= restarts)
        if not wanted[bucket] or unlimited.short[min(ACCEPTED_DEPTHS)].steps > 320:
            continue
        wanted[bucket] -= 1
        evaluation = cases.evaluate(view)
        if evaluation.expected.incomplete != (restarts > limit):
            raise TraversalError("limit: the incomplete flag disagrees with the restart count")
        evaluation.unlimited = unlimited
        cases.keep(view.ray, evaluation)
    return cases


def build_workload(seed, depth):
    scene = Scene(seed, "workload")
    bottom = [scene.hierarchy(f"bottom{i}", Layout(width=(2, 6), terminal_from=4, terminal_share=0.35, max_depth=10,
                                                   primitives=(1, 3)))
              for i in range(6)]
    top = Layout(width=(2, 6), terminal_from=3, terminal_share=0.35, max_depth=7, instance_share=0.7, primitives=(1, 3))
    scene.top = scene.hierarchy("top", top, bottom)
    cases = CaseSet("workload", seed, scene, depth)
    policy = Policy(valid=(0.0, 0.8, 0.15, 0.04, 0.01, 0.0, 0.0), spacing=1.0, hit=0.7, hit_spacing=0.3)
    rng = cases.rng
    while len(cases.kept) < 1500:
        view = cases.ray(policy=policy)
        rays = [view.ray]
        if rng.random() < 0.5:
            rays.append(cases.sibling(1e-4, rng.uniform(2.0, 30.0), TERMINATE_ON_FIRST_HIT))
        if rng.random() < 0.4:
            rays.append(cases.sibling(rng.choice((0.0, 1e-4)), rng.uniform(1.0, 15.0)))
        if rng.random() < 0.2:
            rays.append(cases.sibling(rng.uniform(1.0, 6.0)))
        cases.add_group(view, rays[:1500 - len(cases.kept)])
    return cases


STREAM_ONE_STEP_RAYS = 1200
STREAM_TWO_STEP_RAYS = 6000
STREAM_TREE_RAYS = 400


def build_stream(seed, depth):
    scene = Scene(seed, "stream")
    scene.top = scene.hierarchy("top", Layout(width=(CHILDREN, CHILDREN), terminal_from=3, max_depth=3))
    cases = CaseSet("stream", seed, scene, depth)

    # one step: no child of the root is hit
    view = cases.ray()
    script(view)
    cases.add_group(view, [view.ray] + [cases.sibling() for _ in range(STREAM_ONE_STEP_RAYS - 1)])

    # two steps: one child of the root is hit and none below it
    view = cases.ray()
    script(view).internal(1.0)
    cases.add_group(view, [view.ray] + [cases.sibling() for _ in range(STREAM_TWO_STEP_RAYS - 1)])

    # the whole tree: every child box is hit and no leaf
    view = cases.ray(policy=Policy(valid=(0.0,) * CHILDREN + (1.0,), hit=0.0))
    cases.add_group(view, [view.ray] + [cases.sibling() for _ in range(STREAM_TREE_RAYS - 1)])
    return cases


BUILDERS = {
    "small": build_small,
    "special": build_special,
    "instance": build_instance,
    "restart": build_restart,
    "limit": build_limit,
    "workload": build_workload,
    "stream": build_stream,
}


def summarize(cases):
    depths = sorted(set(ACCEPTED_DEPTHS) | {cases.depth})
    evaluations = [evaluation for _, evaluation in cases.kept]
    steps = {d: sum(e.short[d].steps for e in evaluations) for d in depths}
    restarts = {d: sum(e.short[d].restarts for e in evaluations) for d in depths}
    stale = {d: sum(e.short[d].stale_positions for e in evaluations) for d in depths}
    inside = {d: sum(e.short[d].instance_restarts for e in evaluations) for d in depths}
    full_steps = sum(e.full.steps for e in evaluations)
    entries = sum(len(lists) for lists in {id(e.entries): e.entries for e in evaluations}.values())
    restart_levels = {d: len({level for e in evaluations for level in e.short[d].restart_levels}) for d in depths}
    max_level = max(max(e.full.max_level, *(o.max_level for o in e.short.values())) for e in evaluations)
    levels = sorted(e.short[cases.depth].max_level for e in evaluations)
    found = sum(e.expected.found for e in evaluations)
    incomplete = sum(e.expected.incomplete for e in evaluations)
    return [
        f"rays {len(evaluations)}, node entries {entries}, found {found}, incomplete {incomplete}",
        "steps at stack depth " + ", ".join(f"{d}: {steps[d]}" for d in depths) + f", full stack: {full_steps}",
        "restarts at stack depth " + ", ".join(f"{d}: {restarts[d]}" for d in depths),
        "restarts from inside an instance " + ", ".join(f"{d}: {inside[d]}" for d in depths),
        "restarts finding a culled trail position " + ", ".join(f"{d}: {stale[d]}" for d in depths),
        "distinct restart levels at stack depth " + ", ".join(f"{d}: {restart_levels[d]}" for d in depths),
        f"max level reached {max_level}, median of the rays' deepest levels {levels[len(levels) // 2]}",
    ]


def emit(cases, seed, directory):
    path = os.path.join(directory, f"{cases.name}.mem")
    comments = [
        f"generated by model/make_cases.py with seed {seed}, do not edit",
        f"python3 -m model.make_cases --seed {seed} --depth {cases.depth}",
        f"expected hits checked at stack depth {', '.join(map(str, sorted(set(ACCEPTED_DEPTHS) | {cases.depth})))}"
        + (f", restart limit {cases.restart_limit} at stack depth {cases.depth}" if cases.restart_limit else ""),
    ]
    summary = summarize(cases)
    comments += summary
    if cases.name in ("restart", "limit"):
        depths = sorted(set(ACCEPTED_DEPTHS) | {cases.depth})
        comments.append("restarts per ray id without a limit at stack depth " + " ".join(map(str, depths)))
        for ray, evaluation in cases.kept:
            unlimited = getattr(evaluation, "unlimited", evaluation)
            counts = " ".join(str(unlimited.short[d].restarts) for d in depths)
            ending = ", incomplete" if evaluation.expected.incomplete else ""
            comments.append(f"{ray.ray_id:04x} {counts}{ending}")

    # the testbench tells rays apart by identifier and by world ray
    if len({ray.ray_id for ray, _ in cases.kept}) != len(cases.kept) or \
            len({(ray.origin, ray.direction) for ray, _ in cases.kept}) != len(cases.kept):
        raise TraversalError(f"{cases.name}: two rays share an identifier or a world ray")
    records = [Record(ray, evaluation.expected, evaluation.entries, evaluation.short[cases.depth].steps)
               for ray, evaluation in cases.kept]
    write(path, comments, cases.scene.top.root.pointer, cases.restart_limit, cases.depth, records)
    size = os.path.getsize(path)
    if cases.name == "workload" and size > WORKLOAD_LIMIT:
        raise TraversalError(f"{path} holds {size} bytes, over {WORKLOAD_LIMIT}")
    print(f"{os.path.relpath(path)}: {size} bytes")
    for line in summary:
        print(f"  {line}")


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model.make_cases")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--depth", type=int, default=None, help="STACK_DEPTH, from rtl/rtu_pkg.sv by default")
    parser.add_argument("--out", default=os.path.join(REPOSITORY, "tests", "cases"))
    parser.add_argument("names", nargs="*", help="files to write, all by default: " + " ".join(BUILDERS))
    arguments = parser.parse_args()
    unknown = [name for name in arguments.names if name not in BUILDERS]
    if unknown:
        sys.exit(f"make_cases: unknown file {' '.join(unknown)}")
    depth = arguments.depth or package_depth()
    if depth < 1:
        sys.exit("make_cases: the stack depth must be at least 1")
    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.names or BUILDERS:
        emit(BUILDERS[name](arguments.seed, depth), arguments.seed, arguments.out)


if __name__ == "__main__":
    main()
