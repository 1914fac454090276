from dataclasses import dataclass, field

from model.distance import INST_NONE, clean_dist

CHILDREN = 6
LEVELS = 64
LAST_LEVEL = LEVELS - 1

INTERNAL = 0
LEAF_HIT = 1
LEAF_MISS = 2
INSTANCE = 3

TERMINATE_ON_FIRST_HIT = 0x1


class TraversalError(Exception):
    pass


@dataclass
class Ray:
    ray_id: int
    flags: int
    origin: tuple
    direction: tuple
    tmin: int
    tmax: int


@dataclass
class Step:
    pointer: int
    level: int
    context: int
    tmin: int
    tmax: int
    flags: int


@dataclass
class Result:
    kind: int
    mask: int = 0
    distances: tuple = (0,) * CHILDREN
    pointers: tuple = (0,) * CHILDREN
    t: int = 0
    primitive: int = 0
    root: int = 0
    instance: int = INST_NONE


@dataclass
class Outcome:
    found: bool = False
    incomplete: bool = False
    t: int = 0
    primitive: int = 0
    instance: int = INST_NONE
    steps: int = 0
    restarts: int = 0
    max_level: int = 0
    drops: int = 0
    overflow: bool = False
    stale_positions: int = 0
    instance_restarts: int = 0
    visited: list = field(default_factory=list)
    restart_levels: list = field(default_factory=list)
    restart_groups: list = field(default_factory=list)

    def hit(self):
        return (self.found, self.t, self.primitive, self.instance)


def sort_children(mask, distances, closest):
    cleaned = [clean_dist(d) for d in distances]
    valid = [bool(mask >> i & 1) and cleaned[i] < closest for i in range(CHILDREN)]
    keys = [(not valid[i], cleaned[i], i) for i in range(CHILDREN)]
    order = [0] * CHILDREN
    for i in range(CHILDREN):
        rank = sum(1 for j in range(CHILDREN) if keys[j] < keys[i])
        order[rank] = i
    return order, sum(valid)


def bench_intersect(lookup):
    def intersect(step):
        entry = lookup(step.context, step.pointer)
        if entry.kind == INTERNAL:
            mask = 0
            for i in range(CHILDREN):
                if entry.mask >> i & 1 and clean_dist(entry.distances[i]) < step.tmax:
                    mask |= 1 << i
            return Result(INTERNAL, mask, tuple(entry.distances), tuple(entry.pointers))
        if entry.kind == INSTANCE:
            return Result(INSTANCE, root=entry.root, instance=entry.instance)
        best = None
        for t, primitive in entry.primitives:
            cleaned = clean_dist(t)
            if step.tmin <= cleaned < step.tmax and (best is None or cleaned < clean_dist(best[0])):
                best = (t, primitive)
        if best is None:
            return Result(LEAF_MISS)
        return Result(LEAF_HIT, t=best[0], primitive=best[1])
    return intersect


class ShortStackRay:
    def __init__(self, ray, root, depth, restart_limit=0):
        self.depth = depth
        self.restart_limit = restart_limit
        self.root = root
        self.flags = ray.flags & 0xFFF
        self.tmin = clean_dist(ray.tmin)
        self.outcome = Outcome(t=clean_dist(ray.tmax))

        self.node = root
        self.level = 0
        self.ring = [None] * depth
        self.stack_pointer = 0
        self.count = 0
        self.dropped = False
        self.trail = [(0, 0)] * LEVELS
        self.inside = False
        self.instance_level = 0
        self.instance = INST_NONE
        self.done = False

    def step(self):
        context = self.instance if self.inside else INST_NONE
        return Step(self.node, self.level, context, self.tmin, self.outcome.t, self.flags)

    def push(self, entry):
        self.stack_pointer = (self.stack_pointer + 1) % self.depth
        self.ring[self.stack_pointer] = entry
        if self.count == self.depth:
            self.dropped = True
        else:
            self.count += 1

    def finish(self, incomplete=False):
        self.outcome.incomplete = incomplete
        self.done = True

    def process(self, result):
        outcome = self.outcome
        if result.kind == INTERNAL:
            self.internal(result)
        elif result.kind == LEAF_HIT and clean_dist(result.t) < outcome.t:
            outcome.found = True
            outcome.t = clean_dist(result.t)
            outcome.primitive = result.primitive & 0xFFFFFF
            outcome.instance = self.instance if self.inside else INST_NONE
            if self.flags & TERMINATE_ON_FIRST_HIT:
                self.finish()
            else:
                self.pop()
        elif result.kind == INSTANCE:
            if self.inside:
                outcome.drops += 1
                self.pop()
            else:
                self.node = result.root
                self.instance_level = self.level
                self.instance = result.instance & INST_NONE
                self.inside = True
        else:
            self.pop()

    def internal(self, result):
        order, valid = sort_children(result.mask, result.distances, self.outcome.t)
        last, position = self.trail[self.level]
        if valid == 0 or position >= valid:
            if valid and position:
                self.outcome.stale_positions += 1
            self.pop()
            return

        if self.level == LAST_LEVEL:
            self.outcome.overflow = True
            self.finish(incomplete=True)
            return

        self.set_trail(self.level, int(position == valid - 1 or last == 1), position)
        if not last:
            for rank in range(valid - 1, position, -1):
                self.push((int(rank == valid - 1), self.level, result.pointers[order[rank]]))
        self.node = result.pointers[order[position]]
        self.level += 1

    def pop(self):
        if self.count:
            last, level, pointer = self.ring[self.stack_pointer]
            self.stack_pointer = (self.stack_pointer - 1) % self.depth
            self.count -= 1
            self.set_trail(level, last, self.trail[level][1] + 1)
            self.clear_trail(level + 1)
            self.node = pointer
            self.level = level + 1
            if self.inside and level < self.instance_level:
                self.inside = False
                self.instance = INST_NONE
            return

        if not self.dropped:
            self.finish()
            return

        resume = self.resume_level()
        if resume is None:
            self.finish()
            return
        if self.restart_limit and self.outcome.restarts >= self.restart_limit:
            self.finish(incomplete=True)
            return

        self.outcome.restart_levels.append(resume)
        self.outcome.restart_groups.append({level // 8 for level in range(self.level) if not self.trail[level][0]})
        self.set_trail(resume, 0, self.trail[resume][1] + 1)
        self.clear_trail(resume + 1)
        self.node = self.root
        self.level = 0
        self.dropped = False
        self.outcome.restarts += 1
        self.outcome.instance_restarts += self.inside
        self.inside = False
        self.instance = INST_NONE

    def resume_level(self):
        for level in range(self.level - 1, -1, -1):
            if self.trail[level][0] == 0:
                return level
        return None

    def set_trail(self, level, last, position):
        if position >= CHILDREN:
            raise TraversalError(f"trail position {position} at level {level} does not fit")
        self.trail[level] = (last, position)

    def clear_trail(self, first):
        for level in range(first, LEVELS):
            self.trail[level] = (0, 0)


def trace_short(intersect, ray, root, depth, restart_limit=0, step_limit=100000, kind=ShortStackRay):
    state = kind(ray, root, depth, restart_limit)
    outcome = state.outcome
    while not state.done:
        step = state.step()
        outcome.steps += 1
        outcome.max_level = max(outcome.max_level, step.level)
        outcome.visited.append((step.context, step.pointer))
        if outcome.steps > step_limit:
            raise TraversalError(f"short stack passed {step_limit} steps")
        state.process(intersect(step))
    return outcome


def trace_full(intersect, ray, root, step_limit=100000):
    flags = ray.flags & 0xFFF
    tmin = clean_dist(ray.tmin)
    outcome = Outcome(t=clean_dist(ray.tmax))
    stack = [(root, 0, INST_NONE)]
    while stack:
        pointer, level, context = stack.pop()
        outcome.steps += 1
        outcome.max_level = max(outcome.max_level, level)
        outcome.visited.append((context, pointer))
        if outcome.steps > step_limit:
            raise TraversalError(f"full stack passed {step_limit} steps")
        result = intersect(Step(pointer, level, context, tmin, outcome.t, flags))

        if result.kind == INTERNAL:
            order, valid = sort_children(result.mask, result.distances, outcome.t)
            if valid and level == LAST_LEVEL:
                outcome.overflow = True
                outcome.incomplete = True
                break
            for rank in range(valid - 1, -1, -1):
                stack.append((result.pointers[order[rank]], level + 1, context))

        elif result.kind == LEAF_HIT and clean_dist(result.t) < outcome.t:
            outcome.found = True
            outcome.t = clean_dist(result.t)
            outcome.primitive = result.primitive & 0xFFFFFF
            outcome.instance = context
            if flags & TERMINATE_ON_FIRST_HIT:
                break

        elif result.kind == INSTANCE:
            if context != INST_NONE:
                outcome.drops += 1
            else:
                stack.append((result.root, level, result.instance & INST_NONE))
    return outcome

