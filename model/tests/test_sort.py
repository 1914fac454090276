import random

from model.distance import DIST_INF, clean_dist, to_bits
from model.traversal import CHILDREN, sort_children

POOL = [0x00000000, 0x80000000, 0x00000001, to_bits(0.5), to_bits(1.0), to_bits(1.0), to_bits(2.0), to_bits(3.5),
        0x7F7FFFFF, 0xBF800000, 0xFF800000, DIST_INF, 0x7FC00000, 0xFFC00000, 0x7F800001]
CLOSEST = sorted({clean_dist(value) for value in POOL} | {to_bits(0.75), to_bits(1.5)})


def valid_set(mask, distances, closest):
    return {i for i in range(CHILDREN) if mask >> i & 1 and clean_dist(distances[i]) < closest}


def random_inputs(rng):
    mask = rng.getrandbits(CHILDREN)
    distances = [rng.choice(POOL) for _ in range(CHILDREN)]
    if rng.random() < 0.3:
        distances = [rng.choice(POOL[:3])] * CHILDREN
    return mask, distances


def test_rank_sort_orders_valid_children_first():
    rng = random.Random(7)
    for _ in range(4000):
        mask, distances = random_inputs(rng)
        closest = rng.choice(CLOSEST)
        order, count = sort_children(mask, distances, closest)
        valid = valid_set(mask, distances, closest)

        assert sorted(order) == list(range(CHILDREN))
        assert count == len(valid)
        assert set(order[:count]) == valid
        keys = [(clean_dist(distances[i]), i) for i in order[:count]]
        assert keys == sorted(keys)


def test_clamp_culls_a_suffix():
    rng = random.Random(11)
    clamps = 0
    for _ in range(4000):
        mask, distances = random_inputs(rng)
        before, after = sorted(rng.sample(CLOSEST, 2), reverse=True)
        order_before, count_before = sort_children(mask, distances, before)
        order_after, count_after = sort_children(mask, distances, after)
        culled = valid_set(mask, distances, before) - valid_set(mask, distances, after)

        assert order_after[:count_after] == order_before[:count_after]
        assert set(order_before[count_after:count_before]) == culled
        clamps += bool(culled)
    assert clamps > 500


def test_ties_break_by_child_index():
    order, count = sort_children(0x3F, [to_bits(1.0)] * CHILDREN, DIST_INF)
    assert (order, count) == ([0, 1, 2, 3, 4, 5], 6)

    distances = [to_bits(2.0), 0x80000000, 0x00000000, to_bits(1.0), 0x80000000, to_bits(1.0)]
    order, count = sort_children(0x3F, distances, DIST_INF)
    assert (order, count) == ([1, 2, 4, 3, 5, 0], 6)


def test_nan_and_infinity_always_cull():
    distances = [0x7FC00000, 0xFFC00000, 0x7F800001, DIST_INF, 0xFF800000, to_bits(1.0)]
    order, count = sort_children(0x3F, distances, DIST_INF)
    assert count == 2
    assert order[:2] == [4, 5]


def test_mask_clears_children():
    order, count = sort_children(0b100100, [0] * CHILDREN, DIST_INF)
    assert (order[:count], count) == ([2, 5], 2)
