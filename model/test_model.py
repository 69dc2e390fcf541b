# Reference model unit tests

import pytest

import kanawha_model as km

ONE = 0x3F80
TWO = 0x4000
ONE_AND_HALF = 0x3FC0
HALF = 0x3F00
ZERO = 0x0000
NEGATIVE_ZERO = 0x8000
POSITIVE_INF = 0x7F80
NEGATIVE_INF = 0xFF80
QUIET_NAN = 0x7FC0
SUBNORMAL = 0x0001
SCALES = [ONE] * 16


def convert(element, factor=ONE, exponent=16):
    return km.convert_product(element, factor, exponent)


def update(address, iteration, elements, worker=0):
    return km.Request(km.OP_UPDATE, address, worker, iteration, list(elements))


def pull(address, worker=0):
    return km.Request(km.OP_PULL, address, worker)


def clear(address, iteration):
    return km.Request(km.OP_CLEAR, address, 0, iteration)


# Conversion
def test_worked_example():
    assert convert(ONE_AND_HALF, TWO, 16) == 196608


def test_exact_product_without_rounding():
    # 1.0078125 squared needs 14 fraction bits
    assert convert(0x3F81, 0x3F81, 14) == 129 * 129


@pytest.mark.parametrize("element, expected", [
    (HALF, 1),            # 0.5
    (0xBF00, -1),         # -0.5
    (ONE_AND_HALF, 2),    # 1.5
    (0x4020, 3),          # 2.5, not to even
    (0xC020, -3),         # -2.5
    (0x3EFF, 0),          # just below 0.5
    (0x3E80, 0),          # 0.25
])
def test_ties_round_away_from_zero(element, expected):
    assert convert(element, ONE, 0) == expected


@pytest.mark.parametrize("element, exponent, expected", [
    (0x4F00, 0, km.SUM_MAX),            # 2^31
    (0xCF00, 0, km.SUM_MIN),            # -2^31 fits exactly
    (0xCF80, 0, km.SUM_MIN),            # -2^32
    (0x4EFF, 0, 0x7F800000),            # largest BF16 below 2^31
    (0x7180, 63, km.SUM_MAX),           # 2^100
    (0xF180, 0, km.SUM_MIN),            # -2^100
    (0x7F7F, 63, km.SUM_MAX),           # largest finite
    (ONE, 63, km.SUM_MAX),
    (0x1F80, 63, 1),                    # 2^-64 at F=63 is a tie
    (0x9F80, 63, -1),
    (0x1F00, 63, 0),                    # 2^-65
])
def test_range_ends(element, exponent, expected):
    assert convert(element, ONE, exponent) == expected


@pytest.mark.parametrize("element, factor, expected", [
    (POSITIVE_INF, ONE, km.SUM_MAX),
    (NEGATIVE_INF, ONE, km.SUM_MIN),
    (POSITIVE_INF, 0xBF80, km.SUM_MIN),
    (POSITIVE_INF, POSITIVE_INF, km.SUM_MAX),
    (NEGATIVE_INF, POSITIVE_INF, km.SUM_MIN),
    (POSITIVE_INF, ZERO, None),
    (ZERO, NEGATIVE_INF, None),
    (POSITIVE_INF, SUBNORMAL, None),
    (QUIET_NAN, ONE, None),
    (ONE, 0xFF81, None),
    (QUIET_NAN, ZERO, None),
    (SUBNORMAL, ONE, 0),
    (0x807F, 0x7F7F, 0),
    (ONE, SUBNORMAL, 0),
    (NEGATIVE_ZERO, ONE, 0),
    (0x7F7F, ZERO, 0),
])
def test_special_values(element, factor, expected):
    assert convert(element, factor, 16) == expected


def test_saturating_add_at_both_ends():
    high = km.update_lane(0, km.SUM_MAX - 1, 0, 0x4000, 15, SCALES, 0)
    low = km.update_lane(0, km.SUM_MIN + 1, 0, 0xC000, 15, SCALES, 0)
    back = km.update_lane(0, km.SUM_MAX, 0, 0xBF80, 15, SCALES, 0)
    assert (high.sum, low.sum, back.sum) == (km.SUM_MAX, km.SUM_MIN, km.SUM_MAX - 1)


# Lag and versions
def test_lag_minus_128_counts_as_ahead():
    result = km.update_lane(0, 0, 128, ONE, 15, SCALES, 16)
    assert (result.outcome, result.version, result.sum) == ("added", 128, 65536)


def test_lag_127_dropped_with_bound_15():
    result = km.update_lane(130, 5, 3, ONE, 15, SCALES, 16)
    assert (result.outcome, result.version, result.sum) == ("stale", 130, 5)


def test_lag_at_the_bound_uses_stalest_factor():
    scales = [ONE] * 15 + [ZERO]
    kept = km.update_lane(20, 7, 5, ONE, 15, scales, 16)
    dropped = km.update_lane(21, 7, 5, ONE, 15, scales, 16)
    assert (kept.outcome, kept.sum, kept.version) == ("added", 7, 20)
    assert dropped.outcome == "stale"


def test_nan_product_raises_version():
    result = km.update_lane(10, 99, 12, POSITIVE_INF, 1, [ZERO] * 16, 16)
    assert (result.outcome, result.version, result.sum) == ("nan", 12, 99)


def test_version_kept_for_staleness_inside_bound():
    result = km.update_lane(12, 0, 10, ONE, 2, SCALES, 16)
    assert (result.outcome, result.version) == ("added", 12)


# Slice operations
def test_reset_clear_gives_zero_sums_and_versions():
    engine = km.Engine()
    response = engine.execute(0, pull(511 << 2 | 3, worker=0xBEEF))
    assert response.sums == [0] * 16
    assert response.versions == [0] * 16
    assert response.tag == 0xBEEF


def test_first_update_at_200_without_clear_is_stale():
    engine = km.Engine()
    engine.execute(0, update(4, 200, [ONE] * 16))
    assert engine.execute(0, pull(4)).sums == [0] * 16
    assert engine.counters()[0] == 16

    engine.execute(0, clear(8, 200))
    engine.execute(0, update(8, 200, [ONE] * 16))
    assert engine.execute(0, pull(8)).sums == [65536] * 16


def test_nan_version_rule_sequence():
    engine = km.Engine()
    engine.slices[1].active.bound = 1
    engine.execute(0, clear(1, 10))
    engine.execute(0, update(1, 12, [QUIET_NAN] + [ONE] * 15))
    engine.execute(0, update(1, 10, [ONE] * 16))
    response = engine.execute(0, pull(1))
    assert response.versions == [12] * 16
    assert response.sums == [0] + [65536] * 15
    assert engine.counters()[1] == 16
    assert engine.counters()[5] == 1


def test_clear_sets_iteration_and_zero():
    engine = km.Engine()
    engine.execute(2, update(6, 0, [ONE] * 16))
    engine.execute(2, clear(6, 77))
    response = engine.execute(2, pull(6))
    assert (response.sums, response.versions) == ([0] * 16, [77] * 16)


def test_tensor_exponent_from_address_bits_10_to_7():
    engine = km.Engine()
    engine.slices[0].active.exponents[5] = 0
    engine.execute(0, update(5 << 7, 0, [TWO] * 16))
    engine.execute(0, update((5 << 7) - 4, 0, [TWO] * 16))
    assert engine.execute(0, pull(5 << 7)).sums[0] == 2
    assert engine.execute(0, pull((5 << 7) - 4)).sums[0] == 2 << 16


def test_error_counters():
    engine = km.Engine()
    engine.execute(1, km.Request(0x00, 0))
    engine.execute(1, km.Request(0x04, 1 << 11))
    engine.execute(2, km.Request(km.OP_PULL, 1 << 31))
    engine.execute(3, km.Request(km.OP_UPDATE, 1 << 11, elements=[ONE] * 16))
    assert engine.counters()[8:] == [0, 2, 0, 0, 0, 0, 1, 1]
    assert engine.counters()[:8] == [0] * 8


def test_drop_counters_are_per_slice():
    engine = km.Engine()
    engine.execute(0, update(2, 200, [ONE] * 16))
    engine.execute(0, update(3, 1, [QUIET_NAN] * 4 + [ONE] * 12))
    assert engine.counters()[:8] == [0, 0, 16, 0, 0, 0, 0, 4]


# Encoding and ring
def test_request_round_trip():
    request = update(0x7FF, 0xA5, range(0x100, 0x110), worker=0x1234)
    word = request.encode()
    assert (word >> 312) == km.OP_UPDATE
    assert (word >> 280) & 0xFFFFFFFF == 0x7FF
    assert km.Request.decode(word) == request


def test_response_layout():
    response = km.Response([-1] + [0] * 15, [0] * 15 + [0xAB], 0xCAFE)
    word = response.encode()
    assert word & 0xFFFFFFFF == 0xFFFFFFFF
    assert (word >> (512 + 120)) & 0xFF == 0xAB
    assert word >> 640 == 0xCAFE
    assert km.Response.decode(word) == response


def test_ring_write_reaches_the_hop():
    engine = km.Engine()
    out = engine.ring(km.ring_frame(3, km.REG_BOUND, 3, 1))
    assert engine.slices[2].ring.bound == 3
    assert [node.ring.bound for i, node in enumerate(engine.slices) if i != 2] == [15] * 3
    assert out >> 44 == 1 and (out >> 40) & 7 == 0


def test_ring_read_and_defaults():
    engine = km.Engine()
    out = engine.ring(km.ring_frame(0, km.REG_SCALE + 7, 4, 0))
    assert out & 0xFFFFFFFF == km.DEFAULT_SCALE
    out = engine.ring(km.ring_frame(0, km.REG_EXPONENT, 1, 0))
    assert out & 0xFFFFFFFF == km.DEFAULT_EXPONENT


def test_freeze_holds_the_active_set():
    engine = km.Engine()
    engine.ring(km.ring_frame(1, km.REG_FREEZE, 1, 1))
    engine.ring(km.ring_frame(2, km.REG_BOUND, 1, 1))
    engine.transfer()
    assert engine.slices[0].active.bound == 15
    engine.ring(km.ring_frame(0, km.REG_FREEZE, 1, 1))
    engine.transfer()
    assert engine.slices[0].active.bound == 2


# Arbitration and order
def test_same_cycle_updates_granted_from_pointer_zero():
    engine = km.Engine()
    engine.slices[0].active.scales = [ONE, TWO, 0x4080, 0x4100] + [ONE] * 12
    schedule = [(port, 0, update(0, 13 - port, [ONE] * 16)) for port in (3, 1, 2, 0)]
    schedule.append((0, 30, pull(0)))
    responses = engine.run(schedule)
    # Port 0 goes first and raises the version, the others lag by 1, 2 and 3
    assert responses[0][2].sums == [(1 + 2 + 4 + 8) * 65536] * 16
    assert responses[0][2].versions == [13] * 16
    assert engine.pointers[0] == 1


def test_pointer_moves_after_a_lone_grant():
    engine = km.Engine()
    scales = [ONE] * 16
    scales[1] = TWO
    engine.slices[1].active.scales = scales
    engine.run([(2, 0, update(1, 5, [ONE] * 16))])
    assert engine.pointers[1] == 3
    schedule = [(port, 20, update(1, 6 if port == 2 else 4, [ONE] * 16)) for port in range(4)]
    schedule.append((0, 60, pull(1)))
    responses = engine.run(schedule)
    # Order 3, 0, 1, 2: three lag-1 updates, then port 2 goes ahead
    assert responses[0][2].sums == [65536 * 2 + 3 * 131072] * 16
    assert responses[0][2].versions == [6] * 16


def test_one_port_keeps_its_order():
    engine = km.Engine()
    schedule = [(0, 0, clear(0, 5)), (0, 1, update(0, 5, [ONE] * 16)),
                (0, 2, pull(0, worker=1)), (0, 3, clear(0, 9)), (0, 4, pull(0, worker=2))]
    responses = engine.run(schedule)
    assert [(item[2].tag, item[2].sums[0], item[2].versions[0]) for item in responses] \
        == [(1, 65536, 5), (2, 0, 9)]
    assert [item[0] for item in responses] == [18, 20]


def test_port_cannot_present_twice_in_a_cycle():
    with pytest.raises(km.RequestError):
        km.Engine().run([(0, 4, pull(0)), (0, 4, pull(0))])


# Independent check with exact fractions
def fraction_value(bits):
    from fractions import Fraction
    exponent = (bits >> 7) & 0xFF
    magnitude = Fraction(0x80 | (bits & 0x7F), 0x80) * Fraction(2) ** (exponent - 127)
    return -magnitude if bits >> 15 else magnitude


def fraction_convert(element, factor, exponent):
    from fractions import Fraction
    import math
    product = fraction_value(element) * fraction_value(factor) * Fraction(2) ** exponent
    rounded = math.floor(abs(product) + Fraction(1, 2))
    return km.saturate32(-rounded if product < 0 else rounded)


def test_conversion_matches_exact_fractions():
    import random
    generator = random.Random(16)
    for _ in range(20000):
        element = generator.choice((generator.randrange(0x0080, 0x7F80), generator.randrange(0x3000, 0x5000)))
        factor = generator.randrange(0x3800, 0x4800)
        element |= generator.choice((0, 0x8000))
        factor |= generator.choice((0, 0x8000))
        exponent = generator.randrange(64)
        assert km.convert_product(element, factor, exponent) == fraction_convert(element, factor, exponent)


def pull_stream(port, cycles):
    return [(port, cycle, pull(cycle % 2048, worker=cycle)) for cycle in range(cycles)]


def test_one_port_pulls_every_cycle():
    responses = km.Engine().run(pull_stream(1, 1200))

    # Every pull finds a credit and leaves 16 cycles after it was accepted
    assert [item[0] - item[2].tag for item in responses] == [16] * 1200
    assert [item[2].tag for item in responses] == list(range(1200))
    leaving = [item[0] for item in responses]
    assert leaving == list(range(leaving[0], leaving[0] + 1200))


def test_fewer_credits_than_the_loop_fill_the_queue(monkeypatch):
    monkeypatch.setattr(km, "PULL_CREDITS", 15)
    with pytest.raises(km.RequestError, match="queue would close"):
        km.Engine().run(pull_stream(1, 1200))


@pytest.mark.parametrize("credits, pulls_in_sixteen", [(14, 14), (15, 15), (16, 16), (17, 16)])
def test_credit_count_sets_the_pull_rate(monkeypatch, credits, pulls_in_sixteen):
    monkeypatch.setattr(km, "PULL_CREDITS", credits)
    responses = km.Engine().run(pull_stream(1, 120))
    leaving = [item[0] for item in responses]
    assert sum(leaving[-1] - 16 < cycle <= leaving[-1] for cycle in leaving) == pulls_in_sixteen
    assert [item[2].tag for item in responses] == list(range(120))


@pytest.mark.parametrize("credits, sums", [(15, 0), (16, 65536)])
def test_pull_waiting_for_a_credit_holds_back_the_next_request(monkeypatch, credits, sums):
    monkeypatch.setattr(km, "PULL_CREDITS", credits)
    target = 5 << 2 | 1

    # Port 0 pulls from slices 0, 2 and 3, then updates a slot of slice 1
    schedule = [(0, cycle, pull((cycle << 2) | (0, 2, 3)[cycle % 3], worker=cycle)) for cycle in range(16)]
    schedule.append((0, 16, update(target, 0, [ONE] * 16)))

    # Port 1 pulls that slot in the cycle in which the update would go without the wait
    schedule.append((1, 16, pull(target, worker=0xBEEF)))
    responses = km.Engine().run(schedule)
    probe = next(item for item in responses if item[1] == 1)
    assert probe[2].sums == [sums] * 16
