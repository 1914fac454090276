from dataclasses import dataclass

from model.distance import DIST_INF, clean_dist
from model.traversal import INSTANCE, INTERNAL, LEAF_HIT, TraversalError, bench_intersect, trace_full, trace_short
from model.vectors import Expected

ACCEPTED_DEPTHS = (6, 7, 8)


@dataclass
class Evaluation:
    full: object
    short: dict
    expected: Expected
    entries: list


def tracked_intersect(lookup, ray):
    intersect = bench_intersect(lookup)
    closest = [clean_dist(ray.tmax)]

    def checked(step):
        if step.tmax != closest[0] or step.tmin != clean_dist(ray.tmin):
            raise TraversalError(f"step to {step.pointer:07x} carries tmax {step.tmax:08x} and tmin {step.tmin:08x}, "
                                 f"closest is {closest[0]:08x}")
        level = lookup(step.context, step.pointer).level
        if step.level != level:
            raise TraversalError(f"step to {step.pointer:07x} at level {step.level}, its entry is at level {level}")
        result = intersect(step)
        if result.kind == LEAF_HIT and clean_dist(result.t) < closest[0]:
            closest[0] = clean_dist(result.t)
        return result
    return checked


def expected_of(outcome):
    return Expected(outcome.found, outcome.incomplete, outcome.t, outcome.primitive, outcome.instance)


def evaluate(lookup, ray, root, depth, restart_limit=0, independent=True):
    full = trace_full(tracked_intersect(lookup, ray), ray, root)
    short = {}
    for stack_depth in sorted(set(ACCEPTED_DEPTHS) | {depth}):
        short[stack_depth] = trace_short(tracked_intersect(lookup, ray), ray, root, stack_depth, restart_limit)

    if independent:
        for stack_depth, outcome in short.items():
            if outcome.hit() != full.hit() or outcome.incomplete != full.incomplete:
                raise TraversalError(f"ray {ray.ray_id}: depth {stack_depth} gives {outcome.hit()}, "
                                     f"full stack {full.hit()}")
        expected = expected_of(full)
    else:
        outcome = short[depth]
        if not outcome.incomplete and outcome.hit() != full.hit():
            raise TraversalError(f"ray {ray.ray_id}: depth {depth} completes with {outcome.hit()}, "
                                 f"full stack {full.hit()}")
        expected = expected_of(outcome)

    keys = []
    seen = set()
    for outcome in [full, *short.values()]:
        for key in outcome.visited:
            if key not in seen:
                seen.add(key)
                keys.append(key)
    entries = [lookup(*key) for key in keys]
    return Evaluation(full, short, expected, entries)


def check_geometry(entries, ray):
    table = {(entry.context, entry.pointer): entry for entry in entries}
    nearest = {}

    def subtree_min(key):
        if key in nearest:
            return nearest[key]
        entry = table.get(key)
        best = DIST_INF
        if entry is None:
            pass
        elif entry.kind == INTERNAL:
            for slot in range(6):
                if entry.mask >> slot & 1:
                    best = min(best, subtree_min((entry.context, entry.pointers[slot])))
        elif entry.kind == INSTANCE:
            best = subtree_min((entry.instance, entry.root))
        else:
            for t, _ in entry.primitives:
                best = min(best, clean_dist(t))
        nearest[key] = best
        return best

    for entry in entries:
        if entry.kind != INTERNAL:
            continue
        for slot in range(6):
            if not entry.mask >> slot & 1:
                continue
            distance = clean_dist(entry.distances[slot])
            below = subtree_min((entry.context, entry.pointers[slot]))
            if distance != DIST_INF and distance > below:
                raise TraversalError(f"ray {ray.ray_id}: child {slot} of {entry.pointer:07x} at {distance:08x} "
                                     f"lies beyond a primitive at {below:08x}")

    owner = {}
    low = clean_dist(ray.tmin)
    high = clean_dist(ray.tmax)
    for entry in entries:
        if entry.kind in (INTERNAL, INSTANCE):
            continue
        for t, _ in entry.primitives:
            cleaned = clean_dist(t)
            if not low <= cleaned < high:
                continue
            key = (entry.context, entry.pointer)
            if owner.setdefault(cleaned, key) != key:
                raise TraversalError(f"ray {ray.ray_id}: two leaves hold a primitive at {cleaned:08x}")
