import random

import pytest

from model.cases import ACCEPTED_DEPTHS, check_geometry, evaluate, tracked_intersect
from model.distance import DIST_INF, INST_NONE, to_bits
from model.make_cases import RESTART_POLICIES, chain, restart_scene, rich_scene
from model.scene import Layout, Policy, RayView, Scene, script
from model.traversal import (INTERNAL, TERMINATE_ON_FIRST_HIT, Ray, Step, TraversalError, bench_intersect,
                             sort_children, trace_full, trace_short)

STRESS_DEPTHS = (2, 3, 4, 5)


def mixed_scene(seed):
    scene = Scene(seed, "mixed")
    bottom = [scene.hierarchy(f"bottom{i}", Layout(width=(2, 6), terminal_from=2, terminal_share=0.3, max_depth=7))
              for i in range(3)]
    scene.top = scene.hierarchy("top", Layout(width=(2, 6), terminal_from=2, terminal_share=0.3, max_depth=8,
                                              instance_share=0.5), bottom)
    return scene


SCENES = {
    "mixed": (mixed_scene, (Policy(), Policy(valid=(0.05, 0.3, 0.3, 0.2, 0.1, 0.05, 0.0), alive=0.5))),
    "restart": (lambda seed: restart_scene(seed, "restart"), RESTART_POLICIES),
    "special": (mixed_scene, (Policy(valid=(0.1, 0.3, 0.3, 0.1, 0.1, 0.05, 0.05), special=0.2, tie=0.3, alive=0.5),)),
}


def random_rays(name, seed, count, step_limit=300):
    build, policies = SCENES[name]
    scene = build(seed)
    rng = random.Random(seed)
    index = 0
    while count:
        index += 1
        tmin = rng.choice((0, 0, 0x80000000, to_bits(1e-4), 0x7FC00000))
        tmax = rng.choice((DIST_INF, DIST_INF, to_bits(20.0), 0xFFC00000, to_bits(3.0)))
        flags = rng.getrandbits(12) & ~TERMINATE_ON_FIRST_HIT | (index % 7 == 6)
        ray = Ray(index, flags, (0,) * 3, (0,) * 3, tmin, tmax)
        view = RayView(scene, f"test/{index}", tmax, rng.choice(policies))
        try:
            trace_full(bench_intersect(view.lookup), ray, scene.top.root.pointer, step_limit)
        except TraversalError:
            continue
        count -= 1
        yield scene, ray, view


@pytest.mark.parametrize("name, seed, count", [("mixed", 3, 200), ("restart", 5, 50), ("special", 9, 200)])
def test_short_stack_matches_full_stack(name, seed, count):
    restarts = {depth: 0 for depth in ACCEPTED_DEPTHS + STRESS_DEPTHS}
    stale = 0
    for scene, ray, view in random_rays(name, seed, count):
        root = scene.top.root.pointer
        evaluation = evaluate(view.lookup, ray, root, max(ACCEPTED_DEPTHS))
        check_geometry(evaluation.entries, ray)
        for depth, outcome in evaluation.short.items():
            restarts[depth] += outcome.restarts
            stale += outcome.stale_positions
        for depth in STRESS_DEPTHS:
            outcome = trace_short(tracked_intersect(view.lookup, ray), ray, root, depth)
            assert outcome.hit() == evaluation.full.hit(), f"ray {ray.ray_id} at depth {depth}"
            restarts[depth] += outcome.restarts
    if name == "restart":
        assert min(restarts[depth] for depth in ACCEPTED_DEPTHS) > 50
        assert stale > 0
    assert restarts[2] > 0


def test_restarted_nodes_keep_their_sorted_prefix():
    checked = 0
    for scene, ray, view in random_rays("restart", 13, 40):
        seen = {}
        intersect = bench_intersect(view.lookup)

        def recording(step):
            nonlocal checked
            result = intersect(step)
            if result.kind == INTERNAL:
                order, count = sort_children(result.mask, result.distances, step.tmax)
                key = (step.context, step.pointer)
                if key in seen:
                    earlier_order, earlier_count = seen[key]
                    assert count <= earlier_count
                    assert order[:count] == earlier_order[:count]
                    checked += 1
                seen[key] = (order, count)
            return result

        trace_short(recording, ray, scene.top.root.pointer, 6)
    assert checked > 100


def test_step_tmax_check_catches_a_stale_tmax():
    scene = rich_scene(1, "tmax", 3, 2)
    view = RayView(scene, "tmax", DIST_INF)
    root = script(view)
    root.leaf(0.5, 2.0)
    root.leaf(1.0, 3.0)
    ray = Ray(1, 0, (0,) * 3, (0,) * 3, 0, DIST_INF)
    checked = tracked_intersect(view.lookup, ray)
    pointer = scene.top.root.pointer
    root_result = checked(Step(pointer, 0, INST_NONE, 0, DIST_INF, 0))
    order, _ = sort_children(root_result.mask, root_result.distances, DIST_INF)
    checked(Step(root_result.pointers[order[0]], 1, INST_NONE, 0, DIST_INF, 0))
    with pytest.raises(TraversalError, match="carries tmax"):
        checked(Step(root_result.pointers[order[1]], 1, INST_NONE, 0, DIST_INF, 0))


def restart_heavy_ray(minimum):
    for scene, ray, view in random_rays("restart", 21, 200):
        ray.flags &= ~TERMINATE_ON_FIRST_HIT
        outcome = trace_short(bench_intersect(view.lookup), ray, scene.top.root.pointer, 6)
        if outcome.restarts >= minimum:
            return scene, ray, view, outcome
    raise AssertionError("no restart-heavy ray found")


def test_restart_limit_gives_incomplete():
    scene, ray, view, unlimited = restart_heavy_ray(4)
    root = scene.top.root.pointer
    for limit in range(1, unlimited.restarts + 2):
        outcome = trace_short(tracked_intersect(view.lookup, ray), ray, root, 6, restart_limit=limit)
        if limit < unlimited.restarts:
            assert outcome.incomplete
            assert outcome.restarts == limit
        else:
            assert not outcome.incomplete
            assert outcome.restarts == unlimited.restarts
            assert outcome.hit() == unlimited.hit()


def test_terminate_on_first_hit_takes_the_first_hit():
    scene = rich_scene(2, "first", 3, 2)
    for flags, expected in ((0, 3.0), (TERMINATE_ON_FIRST_HIT, 6.0)):
        view = RayView(scene, "first", DIST_INF)
        root = script(view)
        root.leaf(1.0, 6.0)
        root.internal(2.0).leaf(2.5, 3.0)
        ray = Ray(1, flags, (0,) * 3, (0,) * 3, 0, DIST_INF)
        for depth in ACCEPTED_DEPTHS:
            outcome = trace_short(bench_intersect(view.lookup), ray, scene.top.root.pointer, depth)
            assert outcome.found and outcome.t == to_bits(expected)


@pytest.mark.parametrize("levels, overflow", [(62, False), (63, True)])
def test_depth_overflow_at_level_63(levels, overflow):
    scene = rich_scene(4, "deep", 70, 2)
    view = RayView(scene, "deep", DIST_INF)
    node, distance = chain(script(view), levels, 0.5, 0.125, random.Random(1), siblings_every=9)
    node.leaf(distance, distance + 1.0)
    ray = Ray(1, 0, (0,) * 3, (0,) * 3, 0, DIST_INF)
    full = trace_full(bench_intersect(view.lookup), ray, scene.top.root.pointer)
    assert full.incomplete == overflow
    assert full.found != overflow
    for depth in ACCEPTED_DEPTHS:
        outcome = trace_short(bench_intersect(view.lookup), ray, scene.top.root.pointer, depth)
        assert outcome.incomplete == overflow
        assert outcome.hit() == full.hit()
        assert outcome.max_level == 63


@pytest.mark.parametrize("world_time, inside", [(4.0, False), (6.0, True)])
def test_instance_exit_by_pop(world_time, inside):
    scene = rich_scene(5, "exit", 3, 3)
    view = RayView(scene, "exit", DIST_INF)
    root = script(view)
    instance = root.instance(0.1)
    instance.enter().leaf(0.2, 5.0)
    root.leaf(0.3, world_time)
    ray = Ray(1, 0, (0,) * 3, (0,) * 3, 0, DIST_INF)
    outcome = trace_short(tracked_intersect(view.lookup, ray), ray, scene.top.root.pointer, 6)
    assert outcome.instance == (instance.node.instance if inside else INST_NONE)
    assert outcome.t == to_bits(min(world_time, 5.0))


def test_instance_leaf_inside_an_instance_is_a_miss():
    scene = Scene(6, "nested")
    inner = scene.hierarchy("inner", Layout(rich=True, max_depth=2, primitives=(4, 4)))
    middle = scene.hierarchy("middle", Layout(rich=True, max_depth=3, instance_share=1.0, primitives=(4, 4)), [inner])
    scene.top = scene.hierarchy("top", Layout(rich=True, max_depth=3, instance_share=1.0, primitives=(4, 4)), [middle])
    view = RayView(scene, "nested", DIST_INF)
    blas = script(view).instance(0.1).enter()
    blas.instance(0.2).enter().leaf(0.3, 1.0)
    blas.leaf(0.4, 2.0)
    ray = Ray(1, 0, (0,) * 3, (0,) * 3, 0, DIST_INF)
    for trace in (lambda i: trace_full(i, ray, scene.top.root.pointer),
                  lambda i: trace_short(i, ray, scene.top.root.pointer, 6)):
        outcome = trace(bench_intersect(view.lookup))
        assert outcome.drops == 1
        assert outcome.t == to_bits(2.0)


def test_geometry_check_catches_a_near_primitive():
    scene = rich_scene(7, "rule", 3, 2)
    view = RayView(scene, "rule", DIST_INF)
    script(view).internal(2.0).leaf(2.5, 1.0)
    ray = Ray(1, 0, (0,) * 3, (0,) * 3, 0, DIST_INF)
    evaluation = evaluate(view.lookup, ray, scene.top.root.pointer, 8)
    with pytest.raises(TraversalError, match="lies beyond"):
        check_geometry(evaluation.entries, ray)


def test_geometry_check_catches_tied_leaves():
    scene = rich_scene(8, "tie", 3, 2)
    view = RayView(scene, "tie", DIST_INF)
    root = script(view)
    root.leaf(0.5, 2.0)
    root.leaf(1.0, 2.0)
    ray = Ray(1, 0, (0,) * 3, (0,) * 3, 0, DIST_INF)
    evaluation = evaluate(view.lookup, ray, scene.top.root.pointer, 8)
    with pytest.raises(TraversalError, match="two leaves"):
        check_geometry(evaluation.entries, ray)
