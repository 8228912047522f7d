"""Cringle-SM reference model tests"""

import random

import pytest

import cringle_sm_model as model
import make_cases
from cringle_sm_model import (BAND, INF, Beat, Config, CringleSm, Match, Point, backtrace,
                              cost10, match_row, pack_match, pack_point, pair_valid,
                              row_beats, score, sweep, unpack_match, unpack_point)
from make_cases import edge

CASES = make_cases.build_cases(BAND)
CASE_NUMBERS = {case.name: number for number, case in enumerate(CASES)}


def simulated(name):
    return make_cases.simulate(CASES[CASE_NUMBERS[name]])


def codes_word(codes, step=0):
    word = step << model.ADVANCE_BIT
    for slot, code in enumerate(codes):
        word |= code << (2 * slot)
    return word


# Independent exact program over the full grid

def exact_program(left, right, config):
    """Unbanded D(i, j) with the same moves, tie order and boundary."""
    n, m = len(left), len(right)
    penalty = config.occlusion_penalty
    big = 1 << 30
    cost = [[0] * (m + 1) for _ in range(n + 1)]
    code = [[0] * (m + 1) for _ in range(n + 1)]
    for j in range(1, m + 1):
        cost[0][j], code[0][j] = j * penalty, 2
    for i in range(1, n + 1):
        cost[i][0], code[i][0] = i * penalty, 1
        for j in range(1, m + 1):
            l_point, r_point = left[i - 1], right[j - 1]
            candidates = [
                cost[i - 1][j - 1] + score(l_point, r_point)
                if pair_valid(l_point, r_point, config) else big,
                cost[i - 1][j] + penalty,
                cost[i][j - 1] + penalty,
            ]
            best = min(candidates)
            cost[i][j], code[i][j] = best, candidates.index(best)

    pairs = []
    i, j = n, m
    while i > 0 and j > 0:
        if code[i][j] == 0:
            pairs.append((i - 1, j - 1))
            i, j = i - 1, j - 1
        elif code[i][j] == 1:
            i -= 1
        else:
            j -= 1
    return cost[n][m], pairs


def path_cost(left, right, pairs, config):
    penalty = config.occlusion_penalty
    unmatched = len(left) + len(right) - 2 * len(pairs)
    return sum(score(left[i], right[j]) for i, j in pairs) + penalty * unmatched


def band_value(result, right_count, band):
    """Value at the walk's start plus the right points above the band."""
    last = result.starts[-1]
    slot = model.end_slot(right_count, last, band)
    return result.values[-1][slot + 1], (right_count - 1 - last) - slot


def ordered_row(rng, left_count, right_count, width=300):
    def points(count):
        columns = sorted(rng.sample(range(8, width * 8), count))
        return [Point(rng.randint(100, 1200), rng.randint(0, 1), rng.randrange(64), column)
                for column in columns]
    return points(left_count), points(right_count)


def random_config(rng):
    return Config(disparity_min=rng.choice((0, 0, 3)), disparity_max=rng.randint(10, 120),
                  orientation_tolerance=rng.randint(2, 31),
                  gradient_tolerance=rng.choice((100, 500, 2047)),
                  occlusion_penalty=rng.randint(0, 63))


# Packing

def test_point_packing():
    assert pack_point(Point(2047, 1, 63, 16383)) == 0xFFFF_FFFF
    assert pack_point(Point(1, 0, 0, 0)) == 0x0020_0000
    assert pack_point(Point(0, 1, 0, 0)) == 0x0010_0000
    assert pack_point(Point(0, 0, 1, 0)) == 0x0000_4000
    assert pack_point(edge(100.375)) == 600 << 21 | 16 << 14 | 803
    rng = random.Random(1)
    for _ in range(1000):
        point = Point(rng.randrange(2048), rng.randrange(2), rng.randrange(64), rng.randrange(16384))
        assert unpack_point(pack_point(point)) == point


def test_match_packing():
    assert pack_match(Match(2047, 0, 0, 0, 0)) == 0x7FF << 37
    assert pack_match(Match(0, 16383, 0, 0, 0)) == 0x3FFF << 23
    assert pack_match(Match(0, 0, 4095, 0, 0)) == 0xFFF << 11
    assert pack_match(Match(0, 0, 0, 1023, 1)) == 0x7FF
    rng = random.Random(2)
    for _ in range(1000):
        match = Match(rng.randrange(2048), rng.randrange(16384), rng.randrange(4096),
                      rng.randrange(1024), rng.randrange(2))
        assert unpack_match(pack_match(match)) == match


def test_config_ring():
    assert Config().to_ring() == 0x63_FF90_8000
    config = Config(disparity_min=511, disparity_max=0, orientation_tolerance=31,
                    gradient_tolerance=0, occlusion_penalty=63)
    assert config.to_ring() == 0xFC_007C_01FF
    assert Config.from_ring(config.to_ring()) == config
    assert Config.from_ring(Config().to_ring()) == Config()


# Pair filter and cost

def test_pair_filter():
    config = Config(disparity_min=2, disparity_max=10, orientation_tolerance=3,
                    gradient_tolerance=50)
    left = Point(500, 0, 62, 8 * 100)
    assert pair_valid(left, Point(500, 0, 62, 8 * 90), config)
    assert pair_valid(left, Point(500, 0, 62, 8 * 98), config)
    assert not pair_valid(left, Point(500, 0, 62, 8 * 98 + 1), config)
    assert not pair_valid(left, Point(500, 0, 62, 8 * 90 - 1), config)
    assert not pair_valid(left, Point(500, 0, 62, 8 * 101), config)
    assert not pair_valid(left, Point(500, 1, 62, 8 * 95), config)

    # orientation wraps modulo 64
    assert pair_valid(left, Point(500, 0, 1, 8 * 95), config)
    assert not pair_valid(left, Point(500, 0, 2, 8 * 95), config)
    assert pair_valid(left, Point(500, 0, 59, 8 * 95), config)
    assert not pair_valid(left, Point(500, 0, 58, 8 * 95), config)

    assert pair_valid(left, Point(550, 0, 62, 8 * 95), config)
    assert not pair_valid(left, Point(551, 0, 62, 8 * 95), config)
    assert not pair_valid(left, Point(449, 0, 62, 8 * 95), config)


def test_opposite_orientation_never_passes():
    config = Config(orientation_tolerance=31)
    assert not pair_valid(Point(500, 0, 0, 80), Point(500, 0, 32, 40), config)
    assert pair_valid(Point(500, 0, 0, 80), Point(500, 0, 31, 40), config)


def test_cost_and_score():
    assert cost10(Point(505, 0, 10, 0), Point(500, 0, 12, 0)) == 2 + 64
    assert score(Point(505, 0, 10, 0), Point(500, 0, 12, 0)) == 4
    assert cost10(Point(2047, 0, 0, 0), Point(1, 0, 31, 0)) == 1023
    assert score(Point(2047, 0, 0, 0), Point(1, 0, 31, 0)) == 63
    assert cost10(Point(100, 0, 63, 0), Point(131, 0, 0, 0)) == 15 + 32
    assert cost10(Point(100, 0, 5, 0), Point(100, 0, 5, 0)) == 0


# Hand-worked recurrence and backtrace

def test_recurrence_without_advance():
    config = Config(occlusion_penalty=10)
    left = [Point(500, 0, 16, 8 * 20), Point(800, 0, 16, 8 * 30)]
    right = [Point(500, 0, 16, 8 * 15), Point(820, 0, 16, 8 * 25), Point(1000, 0, 16, 8 * 28)]
    pairs, result = match_row(left, right, config, band=3)
    assert result.advances == [0, 0]
    assert result.values == [(0, 10, 20, 30), (10, 0, 10, 20), (20, 10, 0, 10)]
    assert result.pointers == [0x28, 0x21]
    assert pairs == [(1, 1), (0, 0)]

    beats = row_beats(5, 1, left, right, pairs)
    assert [beat.user for beat in beats] == [1, 0]
    assert [beat.last for beat in beats] == [0, 1]
    assert beats[0].data == 5 << 37 | 240 << 23 | 40 << 11 | 10 << 1 | 1
    assert beats[1].data == 5 << 37 | 160 << 23 | 40 << 11 | 0 << 1 | 1


def test_recurrence_with_advance():
    config = Config(disparity_max=10, occlusion_penalty=10)
    right = [edge(0), edge(20), edge(30)]
    pairs, result = match_row([edge(25), edge(35)], right, config, band=2)
    assert result.advances == [0, 1]
    assert result.starts == [0, 1]
    assert result.values == [(0, 10, 20), (10, 20, 10), (30, 20, 10)]
    assert result.pointers == [codes_word([1, 0]), codes_word([1, 0], step=1)]
    assert pairs == [(1, 2), (0, 1)]

    # left point 1 occluded, the path takes slot 0 from slot 1 of the previous point
    pairs, result = match_row([edge(25), edge(35, polarity=1)], right, config, band=2)
    assert result.values[2] == (30, 20, 30)
    assert result.pointers[1] == codes_word([1, 2], step=1)
    assert pairs == [(0, 1)]


def test_slot_below_band():
    config = Config(disparity_max=128)
    pairs, result = match_row([edge(5), edge(100)], [edge(90)], config)
    assert [values[:2] for values in result.values] == [(0, 24), (24, 48), (48, 24)]
    assert model.pointer_code(result.pointers[0], 0) == model.LEFT_OCCLUDED
    assert model.pointer_code(result.pointers[1], 0) == model.MATCH
    assert pairs == [(1, 0)]


def test_backtrace_from_words():
    pointers = [codes_word([0, 2, 2, 2]), codes_word([1, 0, 2, 2], step=1),
                codes_word([2, 2, 1, 2]), codes_word([2, 0, 2, 2], step=1)]
    assert backtrace(pointers, 7, band=4) == [(3, 3), (0, 0)]

    # right row ends below the band
    assert model.end_slot(5, 5) == -1
    assert model.end_slot(0, 0) == -1
    assert model.end_slot(100, 10) == BAND - 1
    assert backtrace([codes_word([0]), codes_word([0], step=1)], 1, band=1) == [(0, 0)]
    assert backtrace([], 4) == []


def test_saturation():
    assert model.sat(65000, 1000) == INF
    assert model.sat(INF, 0) == INF
    assert model.sat(100, 63) == 163
    assert model.choose(INF, INF, INF) == (INF, model.MATCH)
    assert model.choose(5, 5, 5) == (5, model.MATCH)
    assert model.choose(6, 5, 5) == (5, model.LEFT_OCCLUDED)
    assert model.choose(6, 6, 5) == (5, model.RIGHT_SKIPPED)


def test_pointer_words_have_no_stray_bits():
    rng = random.Random(3)
    for _ in range(50):
        config = random_config(rng)
        left, right = ordered_row(rng, rng.randint(1, 60), rng.randint(0, 60))
        result = sweep(left, right, config)
        for word, step in zip(result.pointers, result.advances):
            assert word >> model.ADVANCE_BIT == step
            assert word & ~((1 << 62) - 1) == step << 62
            assert all(model.pointer_code(word, slot) != 3 for slot in range(BAND))


# Band against the exact program

@pytest.mark.parametrize("band", [1, 4, 16, BAND])
def test_band_equals_exact_when_band_covers_row(band):
    rng = random.Random(band)
    for _ in range(150):
        config = random_config(rng)
        left, right = ordered_row(rng, rng.randint(0, 40), rng.randint(0, band))
        pairs, result = match_row(left, right, config, band)
        exact_cost, exact_pairs = exact_program(left, right, config)
        assert path_cost(left, right, pairs, config) == exact_cost
        assert pairs == exact_pairs


def test_band_never_beats_exact():
    rng = random.Random(4)
    differ = 0
    for _ in range(300):
        config = random_config(rng)
        left, right = ordered_row(rng, rng.randint(1, 60), rng.randint(0, 80), width=200)
        pairs, result = match_row(left, right, config)
        exact_cost, _ = exact_program(left, right, config)
        cost = path_cost(left, right, pairs, config)
        assert cost >= exact_cost
        differ += cost > exact_cost
    print(f"band worse than exact in {differ} of 300 rows")
    assert differ > 0


def test_walk_value_is_path_cost():
    for case in CASES:
        block = make_cases.simulate(case)
        for record in block.records:
            if not record.left:
                continue
            value, above = band_value(record.sweep, len(record.right), BAND)
            penalty = record.config.occlusion_penalty
            assert value + penalty * above == path_cost(record.left, record.right,
                                                        record.pairs, record.config)


def test_lagging_band_differs_from_exact():
    block = simulated("lagging_band")
    for record in block.records:
        exact_cost, exact_pairs = exact_program(record.left, record.right, record.config)
        assert record.pairs != exact_pairs
        assert path_cost(record.left, record.right, record.pairs, record.config) > exact_cost
    first = block.records[0]
    assert first.pairs == [] and exact_program(first.left, first.right, first.config)[1] == [(0, 45)]
    assert sum(1 for beat in block.output if beat.data & 1) == sum(len(r.pairs) for r in block.records)


def test_out_of_order_differs_from_sorted():
    block = simulated("out_of_order")
    lost = 0
    for record in block.records:
        left = sorted(record.left, key=lambda point: point.column)
        right = sorted(record.right, key=lambda point: point.column)
        sorted_pairs, _ = match_row(left, right, record.config)
        lost += len(record.pairs) < len(sorted_pairs)
    assert lost >= 3


# Directed cases

def slot_of(record, i, j):
    return j - record.sweep.starts[i]


def test_near_object():
    block = simulated("near_object")
    for record in block.records[:2]:
        matched = dict(record.pairs)
        assert sorted(matched) == list(range(10)) + list(range(15, 20))
        for i in range(10):
            assert abs(record.left[i].column - record.right[matched[i]].column - 80) <= 1
        for i in range(15, 20):
            assert abs(record.left[i].column - record.right[matched[i]].column - 480) <= 1
        assert slot_of(record, 15, matched[15]) < slot_of(record, 9, matched[9])
    third = block.records[2]
    assert len(third.pairs) == len(third.left)


def test_leading_occlusion():
    block = simulated("leading_occlusion")
    assert [record.pairs for record in block.records] == [
        [(1, 0)], [(2, 0)], [(0, 0)], [], [], [(2, 1), (1, 0)]]
    first = unpack_match(block.output[0].data)
    assert first == Match(row=0, column=800, disparity=80, cost=0, valid=1)


def test_advance_patterns():
    block = simulated("advance_patterns")
    every, never, bursts, short = [record.sweep.advances for record in block.records]
    assert every == [0] + [1] * 39
    assert never == [0] * 11
    pattern = "".join(map(str, bursts))
    assert pattern.count("0111111") >= 3 and pattern.count("10001") >= 3
    assert block.records[3].sweep.starts[-1] == len(block.records[3].right)


def test_short_rows():
    block = simulated("short_rows")
    lengths = {(len(record.left), len(record.right)) for record in block.records}
    for length in (0, 1, BAND - 1, BAND, BAND + 1):
        assert any(length in pair for pair in lengths)
    assert (0, 0) in lengths
    assert any(left != right for left, right in lengths)
    empty = [beat for beat in block.output if unpack_match(beat.data).row == 0]
    assert len(empty) == 1 and empty[0].data == 0 and empty[0].user and empty[0].last
    case = CASES[CASE_NUMBERS["short_rows"]]
    assert case.left[0].data != 0 and model.is_null(case.left[0].data)


def test_long_rows_overflow():
    block = simulated("long_rows")
    assert block.left_overflow and block.right_overflow
    assert [(len(r.left), len(r.right)) for r in block.records] == [(256, 256), (256, 256),
                                                                    (255, 255)]
    assert [len(r.pairs) for r in block.records] == [255, 255, 255]
    dropped = edge(10 + 7 * 256).column
    assert all(unpack_match(beat.data).column != dropped for beat in block.output)


def test_frames_follow_left_stream():
    block = simulated("frames")
    assert [record.row for record in block.records] == [
        0, 1, 0, 1, 2, 0, 0, 0, 1, 2, 3, 4, 0, 1, 0, 1, 2, 0]
    assert [record.sequence for record in block.records] == [n % 8 for n in range(18)]
    assert not block.frame_misaligned

    block = simulated("misaligned_frames")
    assert [record.row for record in block.records] == [0, 1, 2, 3, 4, 0, 1, 0, 1, 2, 0]
    assert block.frame_misaligned


def test_output_framing():
    for case in CASES:
        block = make_cases.simulate(case)
        beats = iter(block.output)
        for record, left_row in zip(block.records, model.assemble_rows(case.left)):
            row = [next(beats) for _ in range(max(1, len(record.pairs)))]
            assert [beat.last for beat in row] == [0] * (len(row) - 1) + [1]
            assert row[0].user == left_row.user
            assert all(beat.user == 0 for beat in row[1:])
            assert all(unpack_match(beat.data).row == record.row for beat in row)
            columns = [unpack_match(beat.data).column for beat in row]
            if record.pairs:
                assert [i for i, _ in record.pairs] == sorted((i for i, _ in record.pairs),
                                                            reverse=True)
            else:
                assert row[0].data == record.row << 37
                assert columns == [0]
        assert next(beats, None) is None


def test_full_match():
    block = simulated("full_match")
    assert len(block.records) == 8
    for record in block.records:
        assert len(record.left) == 80
        assert sorted(i for i, _ in record.pairs) == list(range(80))


def test_extreme_configurations():
    zero = simulated("penalty_zero")
    assert zero.records[0].config.occlusion_penalty == 0
    assert len(zero.records[0].pairs) == 12

    top = simulated("penalty_max")
    assert top.records[0].config == Config(disparity_max=511, orientation_tolerance=31,
                                           gradient_tolerance=2047, occlusion_penalty=63)
    matches = [unpack_match(beat.data) for beat in top.output]
    assert any(match.cost == 1023 for match in matches)
    assert max(match.disparity for match in matches) == 4088

    tight = simulated("tolerance_zero")
    for record in tight.records:
        for i, j in record.pairs:
            assert cost10(record.left[i], record.right[j]) == 0

    window = simulated("disparity_window")
    disparities = sorted(unpack_match(beat.data).disparity
                         for beat in window.output if beat.data & 1)
    assert disparities[0] >= 160 and disparities[-1] <= 320
    assert {160, 161, 319, 320} <= set(disparities)


def test_row_number_wraps():
    block = CringleSm()
    empty = Beat(0, 0, 1)
    block.run([Beat(0, 1, 1)] + [empty] * 2049, [empty] * 2050)
    rows = [unpack_match(beat.data).row for beat in block.output]
    assert rows[:2] == [0, 1] and rows[2047:] == [2047, 0, 1]


def test_first_row_after_reset():
    block = CringleSm()
    empty = Beat(0, 0, 1)
    block.run([empty, empty, Beat(0, 1, 1), empty], [empty, Beat(0, 1, 1), empty, empty])
    assert [unpack_match(beat.data).row for beat in block.output] == [0, 1, 0, 1]
    assert [beat.user for beat in block.output] == [0, 0, 1, 0]
    assert block.frame_misaligned


def test_row_assembly():
    null = make_cases.null_beat(3)
    beats = [Beat(null, 1, 0), Beat(pack_point(edge(10)), 0, 0), Beat(pack_point(edge(20)), 1, 0),
             Beat(null, 0, 1)]
    rows = model.assemble_rows(beats)
    assert len(rows) == 1 and rows[0].user == 1 and len(rows[0].points) == 2

    beats = [Beat(pack_point(edge(10)), 0, 0), Beat(pack_point(edge(20)), 1, 1)]
    assert model.assemble_rows(beats)[0].user == 0

    points = [edge(1 + i) for i in range(258)]
    rows = model.assemble_rows(make_cases.row_stream(points, nulls=(0, 256)))
    assert len(rows[0].points) == 256 and rows[0].overflow
    assert rows[0].points[-1] == points[255]


def test_configuration_waits_for_frame():
    left = [edge(100)]
    right = [edge(40)]
    block = CringleSm()
    block.configure(Config(disparity_max=30))
    stream = make_cases.Case("config")
    stream.row(left, right)
    stream.row(left, right, user=1)
    stream.row(left, right)
    block.run(stream.left, stream.right)
    assert [record.config.disparity_max for record in block.records] == [64, 30, 30]
    assert [len(record.pairs) for record in block.records] == [1, 0, 0]


# Case files

def read_words(path):
    return [int(line, 16) for line in path.read_text().splitlines()
            if line.strip() and not line.startswith("//")]


def test_case_files(tmp_path):
    make_cases.write_cases(tmp_path)
    committed = make_cases.CASES_DIR
    names = sorted(path.name for path in tmp_path.iterdir())
    assert names == sorted(path.name for path in committed.iterdir() if path.is_file())
    for name in names:
        assert (tmp_path / name).read_text() == (committed / name).read_text(), name

    count = read_words(tmp_path / "count.hex")
    assert count == [len(CASES)] and 16 <= len(CASES) <= 24
    assert read_words(tmp_path / "band.hex") == [BAND]
    for name in names:
        lines = (tmp_path / name).read_text().splitlines()
        assert lines[0] == make_cases.HEADER
        assert all(len(line) == 16 for line in lines if not line.startswith("//"))


@pytest.mark.parametrize("number", range(len(CASES)))
def test_case_replay(number):
    """Replay the stimulus file through a fresh model."""
    directory = make_cases.CASES_DIR
    stimulus = read_words(directory / f"case_{number:02d}.in.hex")
    expected = read_words(directory / f"case_{number:02d}.out.hex")
    assert stimulus[0] >> 56 == 0x03 and stimulus[-1] >> 56 == 0xFF
    assert [word >> 56 for word in stimulus[1:-1]].count(0x03) == 0
    assert len(stimulus) - 2 <= 2000

    block = CringleSm(BAND)
    block.configure(Config.from_ring(stimulus[0] & ((1 << 40) - 1)))
    for word in stimulus[1:-1]:
        beat = Beat(word & 0xFFFF_FFFF, (word >> 33) & 1, (word >> 32) & 1)
        if word >> 56 == 0x01:
            block.push_left(beat)
        else:
            assert word >> 56 == 0x02
            block.push_right(beat)
    replayed = [0x04 << 56 | beat.user << 49 | beat.last << 48 | beat.data
                for beat in block.output] + [0xFF << 56]
    assert replayed == expected


# Deliberately wrong models must fail a directed case

def expected_output(name):
    number = CASE_NUMBERS[name]
    return read_words(make_cases.CASES_DIR / f"case_{number:02d}.out.hex")


def simulated_words(name):
    block = simulated(name)
    return make_cases.expected_words(block.output), block


def test_flipped_tie_order_fails(monkeypatch):
    assert [int(word, 16) for word in simulated_words("penalty_zero")[0]] == \
        expected_output("penalty_zero")

    def flipped(match, occluded, skipped):
        best, code = skipped, model.RIGHT_SKIPPED
        if occluded < best:
            best, code = occluded, model.LEFT_OCCLUDED
        if match < best:
            best, code = match, model.MATCH
        return best, code

    monkeypatch.setattr(model, "choose", flipped)
    words, block = simulated_words("penalty_zero")
    assert len(block.records[0].pairs) != 12
    assert [int(word, 16) for word in words] != expected_output("penalty_zero")


def test_missing_slot_below_band_fails(monkeypatch):
    monkeypatch.setattr(model, "next_below", lambda below, previous, step, penalty: INF)
    words, block = simulated_words("leading_occlusion")
    assert block.records[0].pairs != [(1, 0)]
    assert [int(word, 16) for word in words] != expected_output("leading_occlusion")


def test_occluded_advances():
    for name in ("occluded_advances_p13", "occluded_advances_p46"):
        block = simulated(name)
        for record in block.records:
            (i, j), = record.pairs
            assert record.sweep.advances[i] == 0 and sum(record.sweep.advances[:i]) >= 1
            assert j == record.sweep.starts[i]


def test_corrupted_slot_below_after_advance_fails(monkeypatch):
    def corrupted(below, previous, step, penalty):
        return model.sat(previous[0] | 4 if step else below, penalty)

    good = {name: simulated(name) for name in ("occluded_advances_p13", "occluded_advances_p46")}
    monkeypatch.setattr(model, "next_below", corrupted)
    for name, block in good.items():
        words, bad = simulated_words(name)
        moved = sum(one.pairs != other.pairs for one, other in zip(block.records, bad.records))
        print(f"{name}: {moved} of {len(block.records)} rows move their match")
        assert moved >= len(block.records) // 3
        assert [int(word, 16) for word in words] != expected_output(name)
