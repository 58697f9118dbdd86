#!/usr/bin/env python3
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import intra_model as im
import formats
from picture import (Block, Picture, DecodingOrderError, check_decoding_order, interlock_allows,
                     record_to_words, words_to_record)
from tables import CUBIC_FILTER, GAUSSIAN_FILTER, INTRA_PRED_ANGLE, MIP_MODES

SIZES = [(1 << a, 1 << b) for a in range(2, 7) for b in range(2, 7)]


def flat_lines(width, height, distance, value):
    return [value] * (2 * width + distance + 1), [value] * (2 * height + distance + 1)


def random_lines(rng, width, height, distance):
    top = [rng.randrange(1024) for _ in range(2 * width + distance + 1)]
    left = [top[0]] + [rng.randrange(1024) for _ in range(2 * height + distance)]
    return top, left


# TABLES

def test_filter_tables():
    for phase in range(32):
        assert sum(CUBIC_FILTER[phase]) == 64
        assert sum(GAUSSIAN_FILTER[phase]) == 64
        assert CUBIC_FILTER[phase] == tuple(reversed(CUBIC_FILTER[(32 - phase) % 32])) or phase == 0


def test_angle_symmetry():
    for offset in range(17):
        assert INTRA_PRED_ANGLE[18 - offset] == INTRA_PRED_ANGLE[50 + offset] if offset <= 16 else True
        assert INTRA_PRED_ANGLE[34 - offset] == INTRA_PRED_ANGLE[34 + offset]
    assert INTRA_PRED_ANGLE[-14] == INTRA_PRED_ANGLE[80] == 512
    assert im.inverse_angle(1) == 16384 and im.inverse_angle(-3) == -5461 and im.inverse_angle(6) == 2731


# FLAT REFERENCES

def test_dc_of_flat_reference():
    for width, height in SIZES:
        for ref_idx in (0, 1, 2):
            top, left = flat_lines(width, height, im.REF_DISTANCE[ref_idx], 437)
            prediction, _, _ = im.predict_regular(0, width, height, 1, ref_idx, top, left)
            assert all(value == 437 for row in prediction for value in row)


def test_planar_of_flat_reference():
    for width, height in SIZES:
        top, left = flat_lines(width, height, 0, 611)
        prediction, _, _ = im.predict_regular(0, width, height, 0, 0, top, left)
        assert all(value == 611 for row in prediction for value in row)


def test_every_angular_mode_of_flat_reference():
    for width, height in SIZES:
        for mode in range(2, 67):
            top, left = flat_lines(width, height, 0, 90)
            prediction, _, _ = im.predict_regular(0, width, height, mode, 0, top, left)
            assert all(value == 90 for row in prediction for value in row), (width, height, mode)


# VERTICAL AND HORIZONTAL

def test_mode_50_copies_above_row_without_pdpc():
    rng = random.Random(5)
    for width, height in SIZES:
        for ref_idx in (1, 2):
            distance = im.REF_DISTANCE[ref_idx]
            top, left = random_lines(rng, width, height, distance)
            prediction, _, _ = im.predict_regular(0, width, height, 50, ref_idx, top, left)
            for row in prediction:
                assert row == top[1 + distance:1 + distance + width]


def test_mode_50_pdpc_uses_left_gradient():
    top = [500] * 9
    left = [500, 508, 500, 500, 500, 500, 500, 500, 500]
    prediction, _, _ = im.predict_regular(0, 4, 4, 50, 0, top, left)
    assert prediction[0] == [504, 501, 500, 500]
    assert prediction[1] == [500, 500, 500, 500]


def test_mode_18_copies_left_column_on_chroma_without_top_step():
    rng = random.Random(6)
    top, left = random_lines(rng, 8, 8, 0)
    top = [left[0]] * len(top)
    prediction, _, _ = im.predict_regular(1, 8, 8, 18, 0, top, left)
    for y, row in enumerate(prediction):
        assert row == [left[y + 1]] * 8


# SUBSTITUTION AND SMOOTHING

def test_substitution():
    top = [None, None, 30, 40, None]
    left = [None, 10, None, None, None]
    top_out, left_out = im.substitute_references(top, left)
    assert left_out == [10, 10, 10, 10, 10]
    assert top_out == [10, 10, 30, 40, 40]
    top_out, left_out = im.substitute_references([None] * 5, [None] * 5)
    assert top_out == [512] * 5 and left_out == [512] * 5


def test_smoothing_keeps_line_ends():
    top = [100, 200, 300, 400, 500]
    left = [100, 0, 0, 0, 60]
    top_out, left_out = im.smooth_references(top, left)
    assert top_out == [100, 200, 300, 400, 500]
    assert left_out == [100, 25, 0, 15, 60]


def test_smoothing_flags():
    assert not im.reference_smoothing(0, 4, 8, 0, 0)
    assert im.reference_smoothing(0, 8, 8, 0, 0)
    assert im.reference_smoothing(0, 8, 8, 34, 0)
    assert not im.reference_smoothing(0, 8, 8, 34, 1)
    assert not im.reference_smoothing(1, 8, 8, 34, 0)
    assert not im.reference_smoothing(0, 8, 8, 1, 0)
    assert im.reference_smoothing(0, 16, 4, 2, 0) is False
    assert im.reference_smoothing(0, 32, 8, 11, 0)
    assert im.interpolation_filter(0, 4, 4, 3, 0) == "cubic"
    assert im.interpolation_filter(0, 16, 16, 3, 0) == "gaussian"
    assert im.interpolation_filter(0, 16, 16, 3, 1) == "cubic"
    assert im.interpolation_filter(1, 16, 16, 3, 0) == "linear"


def test_wide_angle_mapping():
    assert im.wide_angle_mode(7, 8, 4) == 72
    assert im.wide_angle_mode(8, 8, 4) == 8
    assert im.wide_angle_mode(15, 64, 4) == 80
    assert im.wide_angle_mode(61, 4, 8) == -6
    assert im.wide_angle_mode(53, 4, 64) == -14
    assert im.wide_angle_mode(52, 4, 64) == 52


# EVERY MODE AND SIZE

def test_every_mode_every_size():
    rng = random.Random(7)
    count = 0
    for width, height in SIZES:
        for comp in (0, 1):
            if comp and (width > 32 or height > 32):
                continue
            for ref_idx in ((0, 1, 2) if comp == 0 else (0,)):
                top, left = random_lines(rng, width, height, im.REF_DISTANCE[ref_idx])
                for mode in range(67):
                    if mode == 0 and ref_idx:
                        continue
                    prediction, _, _ = im.predict_regular(comp, width, height, mode, ref_idx, top, left)
                    assert len(prediction) == height and all(len(row) == width for row in prediction)
                    assert all(0 <= value <= 1023 for row in prediction for value in row)
                    count += 1
        size_id = im.mip_size_id(width, height)
        top, left = random_lines(rng, width, height, 0)
        for mode in range(MIP_MODES[size_id]):
            for transpose in (False, True):
                prediction = im.predict_mip(width, height, mode, transpose, top, left)
                assert all(value is not None and 0 <= value <= 1023 for row in prediction for value in row)
                count += 1
    assert count > 5000


# ANGULAR CROSS-CHECK
# A second, literal reading of the angular process: ref[] is filled over the
# exact index ranges of H.266 section 8.4.5.2.13 (the extra samples past the
# end as many as the main line can be read), and a read outside them with a
# non-zero tap fails.

def literal_angular(comp, width, height, mode, ref_idx, top, left):
    distance = im.REF_DISTANCE[ref_idx]

    def p(x, y):
        if y == -1 - distance:
            return top[x + 1 + distance]
        assert x == -1 - distance
        return left[y + 1 + distance]

    mapped = im.wide_angle_mode(mode, width, height)
    angle = INTRA_PRED_ANGLE[mapped]
    kind = im.interpolation_filter(comp, width, height, mode, ref_idx)
    table = GAUSSIAN_FILTER if kind == "gaussian" else CUBIC_FILTER
    vertical = mapped >= 34
    main, side = (width, height) if vertical else (height, width)

    def line(k):
        return p(-1 - distance + k, -1 - distance) if vertical else p(-1 - distance, -1 - distance + k)

    def side_line(j):
        return p(-1 - distance, -1 - distance + j) if vertical else p(-1 - distance + j, -1 - distance)

    ref = {}
    for k in range(0, main + distance + 2):
        ref[k] = line(k)
    if angle < 0:
        inverse = im.inverse_angle(angle)
        for k in range(-side, 0):
            ref[k] = side_line(min((k * inverse + 256) >> 9, side))
    else:
        for k in range(main + 2 + distance, 2 * main + distance + 1):
            ref[k] = line(k)
        shift = max(0, im.log2(main) - im.log2(side))
        for k in range(1, (distance << shift) + 3):
            ref[2 * main + distance + k] = line(2 * main + distance)

    def tap(index, weight):
        if weight == 0:
            return 0
        return weight * ref[index]

    prediction = [[0] * width for _ in range(height)]
    for y in range(height):
        for x in range(width):
            along, across = (x, y) if vertical else (y, x)
            index = (((across + 1 + distance) * angle) >> 5) + distance
            fraction = ((across + 1 + distance) * angle) & 31
            if comp != 0:
                value = ref[along + index + 1] if fraction == 0 else (
                    (32 - fraction) * ref[along + index + 1] + fraction * ref[along + index + 2] + 16) >> 5
            else:
                value = im.clip_sample((sum(tap(along + index + i, table[fraction][i]) for i in range(4)) + 32) >> 6)
            prediction[y][x] = value
    return prediction


def test_angular_matches_literal_reading():
    rng = random.Random(9)
    for width, height in SIZES:
        for comp in (0, 1):
            if comp and (width > 32 or height > 32):
                continue
            for ref_idx in ((0, 1, 2) if comp == 0 else (0,)):
                top, left = random_lines(rng, width, height, im.REF_DISTANCE[ref_idx])
                for mode in range(2, 67):
                    expected = literal_angular(comp, width, height, mode, ref_idx, top, left)
                    assert im.predict_angular(comp, width, height, mode, ref_idx, top, left) == expected, \
                        (comp, width, height, mode, ref_idx)


# MIP

def test_mip_upsampling_of_flat_reference_is_flat_where_reduced_is_flat():
    top, left = flat_lines(16, 16, 0, 300)
    reduced = [[300] * 8 for _ in range(8)]
    assert im.mip_upsample(16, 16, reduced, top, left) == [[300] * 16 for _ in range(16)]


def test_mip_upsampling_interpolates():
    top = [0] + [0] * 16 + [0] * 16
    left = [0] + [0] * 32
    reduced = [[400] * 4 for _ in range(4)]
    grid = im.mip_upsample(16, 4, reduced, top, left)
    assert grid[0][:4] == [100, 200, 300, 400]


# CCLM

def test_cclm_parameters_of_a_line():
    luma = [200, 264, 232, 296]
    chroma = [value // 2 + 100 for value in luma]
    a, b, k = im.cclm_parameters(luma, chroma)
    for value in range(200, 300, 2):
        assert ((value * a) >> k) + b == value // 2 + 100


def test_cclm_reproduces_linear_relation():
    for cclm in (1, 2, 3):
        picture = Picture(1, 128)
        for y in range(64):
            for x in range(64):
                picture.planes[0][y][x] = 200 + 4 * x + 4 * y
                picture.decoded[0][y][x] = 1
        for y in range(32):
            for x in range(32):
                if x < 8 or y < 8:
                    luma = 200 + 8 * x + 8 * y + 2
                    picture.planes[1][y][x] = luma // 2 + 100
                    picture.decoded[1][y][x] = 1
        block = Block(comp=1, x0=8, y0=8, log2w=3, log2h=3, cclm=cclm)
        prediction, report = picture.predict(block)
        for y in range(8):
            for x in range(8):
                expected = (200 + 8 * (x + 8) + 8 * (y + 8) + 2) // 2 + 100
                assert abs(prediction[y][x] - expected) <= 1, (cclm, x, y, prediction[y][x], expected)


# A 4x4 Cb block at (8, 8) with cclm 1 whose downsampled luma picks tie at
# 600 across the two sides. H.266 8.4.5.2.14 lists the above picks first
# (pSelDsY 600, 600, 600, 100 with pSelC 700, 710, 1000, 0), and its min and
# max groups give minY 350, minC 350, maxY 600 and maxC 855, then a = 8,
# k = 2 and b = -350, so collocated luma 431 predicts 512. The arithmetic
# below follows the standard's equations step by step, apart from the model.
def test_cclm_picks_above_first():
    picture = Picture(1, 64)
    luma = {}
    for x in range(15, 24):
        for y in range(16, 24):
            luma[(x, y)] = 431
    for x in range(17, 24):
        for y in (14, 15):
            luma[(x, y)] = 600
    for y in (18, 19):
        luma.update({(13, y): 657, (14, y): 656})
    for y in (22, 23):
        luma.update({(13, y): 133, (14, y): 133, (15, y): 0, (16, y): 646})
    for y in range(32):
        for x in range(32):
            picture.planes[0][y][x] = luma.get((x, y), 300)
            picture.decoded[0][y][x] = 1
    chroma = {(9, 7): 700, (11, 7): 710, (7, 9): 1000, (7, 11): 0}
    for y in range(16):
        for x in range(16):
            if x < 8 or y < 8:
                picture.planes[1][y][x] = chroma.get((x, y), 400)
                picture.decoded[1][y][x] = 1

    selected_luma = [600, 600, 600, 100]
    selected_chroma = [700, 710, 1000, 0]
    minimum = [0, 2]
    maximum = [1, 3]
    if selected_luma[minimum[0]] > selected_luma[minimum[1]]:
        minimum = [minimum[1], minimum[0]]
    if selected_luma[maximum[0]] > selected_luma[maximum[1]]:
        maximum = [maximum[1], maximum[0]]
    if selected_luma[minimum[0]] > selected_luma[maximum[1]]:
        minimum, maximum = maximum, minimum
    if selected_luma[minimum[1]] > selected_luma[maximum[0]]:
        minimum[1], maximum[0] = maximum[0], minimum[1]
    max_y = (selected_luma[maximum[0]] + selected_luma[maximum[1]] + 1) >> 1
    max_c = (selected_chroma[maximum[0]] + selected_chroma[maximum[1]] + 1) >> 1
    min_y = (selected_luma[minimum[0]] + selected_luma[minimum[1]] + 1) >> 1
    min_c = (selected_chroma[minimum[0]] + selected_chroma[minimum[1]] + 1) >> 1
    assert (min_y, min_c, max_y, max_c) == (350, 350, 600, 855)

    diff = max_y - min_y
    diff_c = max_c - min_c
    x = diff.bit_length() - 1
    norm_diff = ((diff << 4) >> x) & 15
    x += 1 if norm_diff != 0 else 0
    y = abs(diff_c).bit_length()
    div_sig_table = [0, 7, 6, 5, 5, 4, 4, 3, 3, 2, 2, 1, 1, 1, 1, 0]
    a = (diff_c * (div_sig_table[norm_diff] | 8) + (1 << (y - 1))) >> y
    k = 1 if 3 + x - y < 1 else 3 + x - y
    b = min_c - ((a * min_y) >> k)
    assert (a, k, b) == (8, 2, -350)
    expected = ((431 * a) >> k) + b
    assert expected == 512

    prediction, report = picture.predict(Block(comp=1, x0=8, y0=8, log2w=2, log2h=2, cclm=1))
    assert [report["downsampled_above"][i] for i in (1, 3)] == [600, 600]
    assert [report["downsampled_left"][i] for i in (1, 3)] == [600, 100]
    assert all(value == 431 for row in report["collocated_luma"] for value in row)
    assert prediction == [[expected] * 4 for _ in range(4)], prediction[0]


def test_cclm_without_neighbors_is_mid_grey():
    picture = Picture(1, 128)
    for y in range(8):
        for x in range(8):
            picture.decoded[0][y][x] = 1
    prediction, _ = picture.predict(Block(comp=2, x0=0, y0=0, log2w=2, log2h=2, cclm=1))
    assert prediction == [[512] * 4 for _ in range(4)]


# CLIPPING

def test_reconstruction_clips():
    prediction = [[1000, 10, 512, 0]]
    residual = [[100, -100, 32767, -32768]]
    assert im.reconstruct_samples(prediction, residual) == [[1023, 0, 1023, 0]]


# FORMATS AND INTERLOCK

def test_command_round_trip():
    block = Block(comp=2, x0=60, y0=28, log2w=2, log2h=3, mode=66, cclm=3, ctu_last=True, ctu_col=59, ctu_row=33)
    again = formats.unpack_command(formats.pack_command(block))
    assert (again.comp, again.x0, again.y0, again.log2w, again.log2h, again.mode, again.cclm,
            again.ctu_last, again.ctu_col, again.ctu_row) == (2, 60, 28, 2, 3, 66, 3, True, 59, 33)
    residual = [[-32768, 5, -1, 32767], [0, 1, 2, 3]]
    assert formats.beats_to_residual(formats.residual_beats(residual), 4, 2) == residual


def test_record_round_trip():
    samples = [(index * 37) % 1024 for index in range(256)]
    words = record_to_words(samples)
    assert len(words) == 20 and words_to_record(words) == samples
    assert words[0] & 0x3FF == samples[0] and (words[0] >> 120) & 0xFF == samples[12] & 0xFF


def test_interlock_rule():
    progress = [(0, 1), (1, 0), (2, 0), (3, 0)]
    assert interlock_allows(0, 0, progress, 5)
    assert not interlock_allows(1, 0, progress, 5)
    progress[0] = (0, 2)
    assert interlock_allows(1, 0, progress, 5)
    assert not interlock_allows(1, 1, progress, 5)
    progress[0] = (0, 4)
    assert not interlock_allows(1, 3, progress, 5)
    progress[0] = (4, 0)
    assert interlock_allows(1, 4, progress, 5)
    assert interlock_allows(1, 0, [(0, 1), (1, 0), (2, 0), (3, 0)], 1)


# DECODING ORDER
# One CTU of row 0 in a picture 72 rows high, so its lower units hold 8
# rows. The upper left 16x16 region of unit (0, 0) is split as given.

def order_ctu(first_region):
    blocks = []
    for unit_y, rows in ((0, 64), (64, 8)):
        for unit_x in (0, 64):
            if (unit_x, unit_y) == (0, 0):
                luma = first_region + [(16, 0, 16, 16), (0, 16, 32, 16), (0, 32, 32, 32), (32, 0, 32, 64)]
            else:
                luma = [(unit_x, unit_y, 32, rows), (unit_x + 32, unit_y, 32, rows)]
            blocks += [Block(0, x, y, im.log2(w), im.log2(h)) for x, y, w, h in luma]
            for comp in (1, 2):
                blocks.append(Block(comp, unit_x // 2, unit_y // 2, 5, im.log2(rows // 2)))
    blocks[-1].ctu_last = True
    return blocks


def refused(blocks):
    try:
        check_decoding_order(blocks, 72)
    except DecodingOrderError:
        return True
    return False


def test_decoding_order():
    quad = [(0, 0, 8, 8), (8, 0, 8, 8), (0, 8, 8, 8), (8, 8, 8, 8)]
    ternary = [(0, 0, 4, 16), (4, 0, 8, 8), (4, 8, 8, 4), (4, 12, 8, 4), (12, 0, 4, 16)]
    assert not refused(order_ctu(quad))
    assert not refused(order_ctu(ternary))

    # The right 8x16 half ahead of the lower left quadrant
    assert refused(order_ctu([(0, 0, 8, 8), (8, 0, 8, 16), (0, 8, 8, 8)]))

    # Quadrants by column are a vertical split, a jump across them is no tree
    assert not refused(order_ctu([quad[0], quad[2], quad[1], quad[3]]))
    assert refused(order_ctu([quad[0], quad[3], quad[1], quad[2]]))

    # Cr ahead of Cb, and a unit's chroma ahead of its luma
    blocks = order_ctu(quad)
    blocks[8], blocks[9] = blocks[9], blocks[8]
    assert refused(blocks)
    blocks = order_ctu(quad)
    blocks[6:8], blocks[8:10] = blocks[8:10], blocks[6:8]
    assert refused(blocks)


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("PASS", name)
        except Exception as error:
            failed += 1
            print("FAIL", name, repr(error))
    print("%d of %d tests failed" % (failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
