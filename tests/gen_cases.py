#!/usr/bin/env python3
import copy
import dataclasses
import os
import random
import shutil
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import intra_model as im
import formats
from picture import (Block, Picture, CTU_SIZE, ABOVE_WORDS, store_record, interlock_allows,
                     nearest_enabled_row, replay_case, check_decoding_order, parse_tree,
                     DecodingOrderError)
from tables import MIP_MODES

CASES = os.path.join(ROOT, "tests", "cases")
UNIT = 64


# SYNTHETIC PICTURE
# Residuals steer the reconstruction toward this pattern, so neighbors look
# like picture content rather than noise. Integer arithmetic only, so the
# files are the same on every host.

def triangle(value, period):
    return abs(value % period - period // 2)


def target_sample(comp, x, y):
    if comp == 0:
        return 160 + 6 * triangle(x + 2 * y, 120) + 4 * triangle(3 * x - y, 70) + ((x * y) >> 9) % 64
    if comp == 1:
        return 380 + 3 * triangle(2 * x + y, 90) + triangle(x - 3 * y, 40)
    return 560 - 2 * triangle(x + y, 80) + 2 * triangle(x - y, 52)


def draw_residual(rng, comp, x0, y0, prediction, policy):
    height = len(prediction)
    width = len(prediction[0])
    kind = rng.choices(("track", "zero", "noise", "extreme"), weights=policy)[0]
    residual = []
    for y in range(height):
        row = []
        for x in range(width):
            if kind == "zero":
                value = 0
            elif kind == "noise":
                value = rng.randint(-96, 96)
            elif kind == "extreme":
                value = rng.choice((-32768, 32767, rng.randint(-32768, 32767), rng.randint(-1100, 1100)))
            else:
                value = target_sample(comp, x0 + x, y0 + y) - prediction[y][x] + rng.randint(-4, 4)
            row.append(max(-32768, min(32767, value)))
        residual.append(row)
    return residual


# PARTITIONS
# Leaves come out in decoding order (z-order for quadtree, top to bottom or
# left to right for binary and ternary splits).

def tile(x, y, width, height, leaf_width, leaf_height):
    if width == leaf_width and height == leaf_height:
        return [(x, y, width, height)]
    if width == height and width > max(leaf_width, leaf_height):
        half = width // 2
        leaves = []
        for dy in (0, half):
            for dx in (0, half):
                leaves += tile(x + dx, y + dy, half, half, leaf_width, leaf_height)
        return leaves
    if width > leaf_width and (width >= height or height == leaf_height):
        half = width // 2
        return tile(x, y, half, height, leaf_width, leaf_height) + tile(x + half, y, half, height, leaf_width, leaf_height)
    half = height // 2
    return tile(x, y, width, half, leaf_width, leaf_height) + tile(x, y + half, width, half, leaf_width, leaf_height)


def random_tree(rng, x, y, width, height, smallest, largest, stop):
    options = []
    if width <= largest and height <= largest:
        options.append(("leaf", stop(width, height)))
    if width == height and width >= 2 * smallest:
        options.append(("quad", 1.0))
    if height >= 2 * smallest:
        options.append(("horizontal", 0.6))
    if width >= 2 * smallest:
        options.append(("vertical", 0.6))
    if height >= 4 * smallest:
        options.append(("ternary_horizontal", 0.3))
    if width >= 4 * smallest:
        options.append(("ternary_vertical", 0.3))
    choice = rng.choices([name for name, _ in options], weights=[weight for _, weight in options])[0]
    if choice == "leaf":
        return [(x, y, width, height)]
    parts = []
    if choice == "quad":
        half = width // 2
        parts = [(x, y, half, half), (x + half, y, half, half), (x, y + half, half, half), (x + half, y + half, half, half)]
    elif choice == "horizontal":
        parts = [(x, y, width, height // 2), (x, y + height // 2, width, height // 2)]
    elif choice == "vertical":
        parts = [(x, y, width // 2, height), (x + width // 2, y, width // 2, height)]
    elif choice == "ternary_horizontal":
        quarter = height // 4
        parts = [(x, y, width, quarter), (x, y + quarter, width, 2 * quarter), (x, y + 3 * quarter, width, quarter)]
    else:
        quarter = width // 4
        parts = [(x, y, quarter, height), (x + quarter, y, 2 * quarter, height), (x + 3 * quarter, y, quarter, height)]
    leaves = []
    for part in parts:
        leaves += random_tree(rng, *part, smallest, largest, stop)
    return leaves


def stop_weight(average):
    def weight(width, height):
        area = width * height
        return 0.05 if area > 4 * average else 0.6 if area > average else 3.0
    return weight


# MODE MIXES
# Roughly what an encoder picks: planar and DC often, horizontal and
# vertical next, MIP on a tenth of luma, CCLM on a third of chroma.

def luma_mix(rng, block, mrl=True, mip=True):
    if mip and rng.random() < 0.1:
        size_id = im.mip_size_id(block.width, block.height)
        block.mip = True
        block.mip_mode = rng.randrange(MIP_MODES[size_id])
        block.mip_transpose = rng.random() < 0.5
        return
    block.mode = rng.choices((0, 1, 18, 50, -1), weights=(25, 10, 8, 8, 49))[0]
    if block.mode < 0:
        block.mode = rng.randint(2, 66)
    if mrl and block.mode != 0 and block.y0 % CTU_SIZE != 0:
        block.ref_idx = rng.choices((0, 1, 2), weights=(70, 15, 15))[0]


def chroma_mix(rng, block):
    if rng.random() < 0.35:
        block.cclm = rng.choices((1, 2, 3), weights=(2, 1, 1))[0]
        return
    chroma_directional(rng, block)


def chroma_directional(rng, block):
    block.mode = rng.choices((0, 1, 18, 50, -1), weights=(25, 15, 10, 10, 40))[0]
    if block.mode < 0:
        block.mode = rng.randint(2, 66)


# CTU ASSEMBLY
# Within every 64x64 unit the luma blocks come first, then the unit's chroma
# blocks, Cb before Cr for each chroma block. plan(unit_x, unit_y) returns the
# unit's luma leaves and chroma leaves (in chroma samples), each a tuple
# (x, y, width, height, settings) where settings fills in the block. A CTU
# whose blocks are not in the decoding order of a coding tree is refused
# before any of it is decoded or written.

def build_ctu(column, row, plan, picture_height):
    blocks = []
    for unit_y in (0, UNIT):
        for unit_x in (0, UNIT):
            if row * CTU_SIZE + unit_y >= picture_height:
                continue
            luma_leaves, chroma_leaves = plan(unit_x, unit_y)
            for x, y, width, height, settings in luma_leaves:
                block = Block(comp=0, x0=x, y0=y, log2w=im.log2(width), log2h=im.log2(height),
                              ctu_col=column, ctu_row=row)
                settings(block)
                blocks.append(block)
            for x, y, width, height, settings in chroma_leaves:
                first = Block(comp=1, x0=x, y0=y, log2w=im.log2(width), log2h=im.log2(height),
                              ctu_col=column, ctu_row=row)
                settings(first)
                second = Block(**{**first.__dict__, "comp": 2})
                blocks += [first, second]
    blocks[-1].ctu_last = True
    check_decoding_order(blocks, picture_height)
    return blocks


def check_block(block):
    assert 2 <= block.log2w <= (6 if block.comp == 0 else 5)
    assert 2 <= block.log2h <= (6 if block.comp == 0 else 5)
    if block.comp == 0:
        assert block.cclm == 0
        if block.ref_idx:
            assert not block.mip and block.mode != 0 and block.y0 % CTU_SIZE != 0
        if block.mip:
            assert block.mip_mode < MIP_MODES[im.mip_size_id(block.width, block.height)]
    else:
        assert not block.mip and block.ref_idx == 0


def decode_ctu(picture, blocks, rng, policy):
    lines = []
    for block in blocks:
        check_block(block)
        prediction, report = picture.predict(block)
        x, y = picture.block_origin(block)
        block.residual = draw_residual(rng, block.comp, x, y, prediction, policy)
        reconstruction, _ = picture.commit(block, prediction, block.residual, report)
        lines += formats.reconstruction_lines(block, reconstruction)
    return lines


# Weights of the residual kinds: track the synthetic picture, zero, noise,
# extreme values that clip.
DEFAULT_POLICY = (86, 6, 5, 3)


# rows is the height of the CTU row, which is less than a CTU in the last
# row of some pictures.
def random_plan(rng, luma_average, chroma_average, luma_settings=None, chroma_settings=None,
                luma_range=(4, 64), chroma_range=(4, 32), rows=CTU_SIZE):
    luma_settings = luma_settings or (lambda block: luma_mix(rng, block))
    chroma_settings = chroma_settings or (lambda block: chroma_mix(rng, block))

    def plan(unit_x, unit_y):
        height = min(UNIT, rows - unit_y)
        luma = random_tree(rng, unit_x, unit_y, UNIT, height, luma_range[0], luma_range[1], stop_weight(luma_average))
        chroma = random_tree(rng, unit_x // 2, unit_y // 2, UNIT // 2, height // 2, chroma_range[0], chroma_range[1],
                             stop_weight(chroma_average))
        return ([leaf + (luma_settings,) for leaf in luma], [leaf + (chroma_settings,) for leaf in chroma])
    return plan


# CASE FILES

def hex_words(words):
    return ["%032x" % word for word in words]


def summary(name, blocks, command_lines, reconstruction_lines, extra=""):
    luma = sum(1 for block in blocks if block.comp == 0)
    chroma = len(blocks) - luma
    sizes = sorted({(block.width, block.height) for block in blocks})
    print("%-16s %5d blocks (%d luma, %d chroma), %6d command beats, %6d reconstruction beats, "
          "%d block sizes%s" % (name, len(blocks), luma, chroma, len(command_lines),
                                len(reconstruction_lines), len(sizes), extra))
    mip = sum(1 for block in blocks if block.mip)
    cclm = [sum(1 for block in blocks if block.cclm == kind) for kind in (1, 2, 3)]
    lines = [sum(1 for block in blocks if block.comp == 0 and block.ref_idx == index) for index in (1, 2)]
    print("%18sMIP %d, CCLM %d/%d/%d (LM/L/T), reference lines 1 and 2 on %d and %d luma blocks"
          % ("", mip, *cclm, *lines))


def prepare_folder(name):
    folder = os.path.join(CASES, name)
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    return folder


def engine_case(name, seed, width_ctus, row, plan_for):
    rng = random.Random(seed)
    picture = Picture(width_ctus, (row + 1) * CTU_SIZE)
    store = [rng.getrandbits(128) for _ in range(ABOVE_WORDS)]

    if row > 0:
        previous = random_plan(rng, 128, 64)
        for column in range(width_ctus):
            blocks = build_ctu(column, row - 1, previous, picture.height)
            decode_ctu(picture, blocks, rng, DEFAULT_POLICY)
            store_record(store, column, picture.record(column, row - 1))
    above_init = list(store)

    command = []
    reconstruction = []
    stream = []
    for column in range(width_ctus):
        blocks = build_ctu(column, row, plan_for(rng, column), picture.height)
        reconstruction += decode_ctu(picture, blocks, rng, DEFAULT_POLICY)
        for block in blocks:
            command += formats.command_lines(block)
        store_record(store, column, picture.record(column, row))
        stream += blocks

    folder = prepare_folder(os.path.join("engine", name))
    formats.write_lines(os.path.join(folder, "params.hex"),
                        ["%x" % value for value in (width_ctus, 1, len(command), len(reconstruction), ABOVE_WORDS)])
    formats.write_lines(os.path.join(folder, "cmd.hex"), command)
    formats.write_lines(os.path.join(folder, "rec.hex"), reconstruction)
    formats.write_lines(os.path.join(folder, "above_init.hex"), hex_words(above_init))
    formats.write_lines(os.path.join(folder, "above_final.hex"), hex_words(store))
    replay_check(folder, reconstruction)
    summary("engine/" + name, stream, command, reconstruction, ", row %d, %d CTUs" % (row, width_ctus))
    return stream


# Rows in replaced_rows take their blocks from plan_for with a generator of
# their own. The shared generator still draws the blocks of replaced_plan
# there, on a copy of the picture, so the rows after them keep the blocks and
# residual kinds that they had before. Rows of a disabled engine are not
# decoded, and the row below them predicts from the records of the nearest
# enabled row above. Engine 0 must be enabled, because otherwise rows would
# read records that an earlier picture left (top/no_engine0 builds that).
def top_case(name, seed, width_ctus, height, plan_for, engines=0xF, replaced_rows=(), replaced_plan=None):
    assert engines & 1, "top_case needs engine 0 enabled"
    rng = random.Random(seed)
    height_ctus = (height + CTU_SIZE - 1) // CTU_SIZE
    picture = Picture(width_ctus, height)
    command = [[] for _ in range(4)]
    reconstruction = [[] for _ in range(4)]
    stream = []
    for row in range(height_ctus):
        engine = row % 4
        if not engines >> engine & 1:
            continue
        above = nearest_enabled_row(row, engines)
        if 0 <= above < row - 1:
            picture.seed_above(row, [picture.record(column, above) for column in range(width_ctus)])

        row_rng = rng
        if row in replaced_rows:
            row_rng = random.Random(100 * seed + row)
            scratch = copy.deepcopy(picture)
            for column in range(width_ctus):
                decode_ctu(scratch, build_ctu(column, row, replaced_plan(rng, column, row), height), rng, DEFAULT_POLICY)
        for column in range(width_ctus):
            blocks = build_ctu(column, row, plan_for(row_rng, column, row), height)
            reconstruction[engine] += decode_ctu(picture, blocks, row_rng, DEFAULT_POLICY)
            for block in blocks:
                command[engine] += formats.command_lines(block)
            stream += blocks

    folder = prepare_folder(os.path.join("top", name))
    params = [width_ctus, height_ctus, 1, engines]
    for engine in range(4):
        params += [len(command[engine]), len(reconstruction[engine])]
        formats.write_lines(os.path.join(folder, "cmd%d.hex" % engine), command[engine])
        formats.write_lines(os.path.join(folder, "rec%d.hex" % engine), reconstruction[engine])
    formats.write_lines(os.path.join(folder, "params.hex"), ["%x" % value for value in params])
    replay_check(folder, reconstruction)
    schedules = check_interlock(width_ctus, height_ctus, random.Random(seed + 1), engines)
    summary("top/" + name, stream, sum(command, []), sum(reconstruction, []),
            ", %dx%d CTUs, interlock legal in %d random schedules" % (width_ctus, height_ctus, schedules))
    return stream


# REPLAY CHECK
# Reads the written case back and reconstructs it again. An engine case is
# seeded from above_init alone, so this also shows that the top edge of
# every CTU needs nothing beyond the above-line records.

def replay_check(folder, expected, above_words=None):
    streams, case_words, width_ctus, height_ctus = formats.read_case(folder)
    above_words = above_words or case_words
    results = [[] for _ in streams]
    owner = {}
    for engine, stream in enumerate(streams):
        for block in stream:
            owner[id(block)] = engine

    def watch(block, report):
        results[owner[id(block)]].extend(formats.reconstruction_lines(block, report["reconstruction"]))

    replay_case(streams, above_words, width_ctus, height_ctus, watch)
    if isinstance(expected[0], str):
        expected = [expected]
    assert results == expected, "replay of %s differs from the generated streams" % folder


# ROW INTERLOCK CHECK
# Runs the enabled engines at random relative speeds under the interlock
# rule, one CTU start or end at a time. A CTU start reads records c and c+1
# (and keeps the corner of record c for column c+1), a CTU end writes record
# c. Every read must see the record of the nearest enabled row above, or
# none at all when there is no such row, and every row must finish.

def check_interlock(width_ctus, height_ctus, rng, enables=0xF, schedules=200):
    engines = [engine for engine in range(4) if enables >> engine & 1]
    last_row = max((row for row in range(height_ctus) if row % 4 in engines), default=-1)
    for _ in range(schedules):
        record_row = [-1] * width_ctus
        progress = [(engine, 0) for engine in range(4)]
        inside = [False] * 4
        corner_row = [None] * 4
        weights = [rng.uniform(0.2, 1.0) for _ in range(4)]
        while True:
            ready = []
            for engine in engines:
                row, finished = progress[engine]
                if row >= height_ctus or finished == width_ctus:
                    continue
                if inside[engine] or interlock_allows(row, finished, progress, width_ctus, enables):
                    ready.append(engine)
            if not ready:
                break
            engine = rng.choices(ready, weights=[weights[e] for e in ready])[0]
            row, column = progress[engine]
            if not inside[engine]:
                above = nearest_enabled_row(row, enables)
                assert record_row[column] == above, "record %d read while it holds row %d, not row %d" % (
                    column, record_row[column], above)
                if column + 1 < width_ctus:
                    assert record_row[column + 1] == above, "record %d read while it holds row %d, not row %d" % (
                        column + 1, record_row[column + 1], above)
                if column > 0:
                    assert corner_row[engine] == above, "corner from the wrong row"
                corner_row[engine] = record_row[column]
                inside[engine] = True
            else:
                record_row[column] = row
                inside[engine] = False
                column += 1
                if column == width_ctus and row + 4 < height_ctus:
                    progress[engine] = (row + 4, 0)
                else:
                    progress[engine] = (row, column)
        assert all(value == last_row for value in record_row), "interlock deadlock"
        for engine in engines:
            row, finished = progress[engine]
            assert row >= height_ctus or finished == width_ctus, "a row did not finish"
    return schedules


# MODE LISTS

ALL_MODES = list(range(67))


def wide_modes(width, height):
    return [mode for mode in range(2, 67) if im.wide_angle_mode(mode, width, height) != mode]


def mode_subset(width, height, count, salt):
    remapped = wide_modes(width, height)
    pool = [mode for mode in range(3, 66) if mode != 34]
    chosen = [0, 1, 34] + remapped[:1] + remapped[-1:] + [pool[salt % len(pool)], 2, 66, 18, 50]
    chosen = list(dict.fromkeys(chosen))
    step = 7
    index = salt % len(pool)
    while len(chosen) < count:
        index = (index + step) % len(pool)
        if pool[index] not in chosen:
            chosen.append(pool[index])
    return chosen[:count]


def half_modes(width, height, parity):
    remapped = wide_modes(width, height)
    chosen = [0, 1, 2, 18, 34, 50, 66] + remapped[:1] + remapped[-1:]
    chosen += [mode for mode in range(3, 66) if mode % 2 == parity]
    return list(dict.fromkeys(chosen))


def luma_modes(width, height, salt):
    area = width * height
    if area <= 128:
        return ALL_MODES
    if area == 256:
        return half_modes(width, height, salt % 2)
    return mode_subset(width, height, subset_size(area), salt)


def chroma_modes(width, height, salt):
    area = width * height
    if area <= 64:
        return ALL_MODES
    return mode_subset(width, height, subset_size(4 * area), salt)


# JOB PACKING
# Each entry of shape_jobs is a shape and a list of settings, one block each.
# Shapes up to half a region on each side are tiled into quadrants, others
# into whole regions, and leftover places repeat the list from its start.

def pack_jobs(shape_jobs, region):
    half = region // 2
    quadrant_groups = []
    regions = []
    for (width, height), jobs in shape_jobs:
        small = width <= half and height <= half
        area = half if small else region
        places = tile(0, 0, area, area, width, height)
        for start in range(0, len(jobs), len(places)):
            chunk = [jobs[(start + index) % len(jobs)] for index in range(len(places))]
            group = [(x, y, w, h, settings) for (x, y, w, h), settings in zip(places, chunk)]
            (quadrant_groups if small else regions).append(group)

    for start in range(0, len(quadrant_groups), 4):
        regions.append(fill_quadrants(quadrant_groups[start:start + 4], half))
    return regions


def fill_quadrants(groups, half):
    leaves = []
    for index in range(4):
        group = groups[index % len(groups)]
        dx = (index % 2) * half
        dy = (index // 2) * half
        leaves += [(x + dx, y + dy, w, h, settings) for x, y, w, h, settings in group]
    return leaves


def setter(**fields):
    def settings(block):
        for key, value in fields.items():
            setattr(block, key, value)
    return settings


def job_plan(luma_regions, chroma_regions, rng, filler_luma, filler_chroma):
    units = max(len(luma_regions), len(chroma_regions))
    units = (units + 3) // 4 * 4
    plans = []
    for index in range(units):
        luma = luma_regions[index] if index < len(luma_regions) else None
        chroma = chroma_regions[index] if index < len(chroma_regions) else None
        plans.append((luma, chroma))
    ctus = units // 4

    def plan_for(_rng, column):
        def plan(unit_x, unit_y):
            index = column * 4 + (unit_y // UNIT) * 2 + unit_x // UNIT
            luma, chroma = plans[index]
            if luma is None:
                luma = [leaf + (filler_luma,) for leaf in
                        random_tree(rng, 0, 0, UNIT, UNIT, 8, 32, stop_weight(512))]
            if chroma is None:
                chroma = [leaf + (filler_chroma,) for leaf in
                          random_tree(rng, 0, 0, UNIT // 2, UNIT // 2, 8, 16, stop_weight(128))]
            luma = [(x + unit_x, y + unit_y, w, h, s) for x, y, w, h, s in luma]
            chroma = [(x + unit_x // 2, y + unit_y // 2, w, h, s) for x, y, w, h, s in chroma]
            return luma, chroma
        return plan
    return ctus, plan_for


def luma_shapes():
    return [(1 << a, 1 << b) for a in range(2, 7) for b in range(2, 7)]


def chroma_shapes():
    return [(1 << a, 1 << b) for a in range(2, 6) for b in range(2, 6)]


def subset_size(area):
    return 12 if area <= 512 else 9 if area <= 1024 else 7 if area <= 2048 else 5


# CASES

def case_workload():
    def plan_for(rng, column):
        return random_plan(rng, 16, 16, luma_range=(4, 4), chroma_range=(4, 4))
    return engine_case("workload", 101, 3, 1, plan_for)


def case_modes():
    rng = random.Random(202)
    luma_jobs = [((width, height), [setter(mode=mode) for mode in luma_modes(width, height, index)])
                 for index, (width, height) in enumerate(luma_shapes())]
    chroma_jobs = [((width, height), [setter(mode=mode) for mode in chroma_modes(width, height, index)])
                   for index, (width, height) in enumerate(chroma_shapes())]
    luma_regions = pack_jobs(luma_jobs, UNIT)
    chroma_regions = pack_jobs(chroma_jobs, UNIT // 2)
    ctus, plan_for = job_plan(luma_regions, chroma_regions, rng,
                              lambda block: luma_mix(rng, block), lambda block: chroma_mix(rng, block))
    stream = engine_case("modes", 203, ctus, 1, plan_for)
    for comp, shapes in ((0, luma_shapes()), (1, chroma_shapes())):
        seen = {shape: set() for shape in shapes}
        for block in stream:
            if block.comp == comp and not block.mip and not block.cclm:
                seen[(block.width, block.height)].add(block.mode)
        complete = sum(1 for modes in seen.values() if len(modes) == 67)
        fewest = min(len(modes) for modes in seen.values())
        print("%18s%s: all 67 modes at %d of %d sizes, at least %d modes at every size"
              % ("", "luma" if comp == 0 else "chroma", complete, len(shapes), fewest))
    return stream


# Units whose chroma is one 32x32 CCLM block, by CTU column and unit, with the
# CCLM mode and whether the luma is one 64x64 block. The first has no left
# neighbor, since it lies at the picture's left edge.
WHOLE_UNIT_CCLM = {
    (0, 0, 0): (1, False),
    (0, UNIT, 0): (3, True),
    (1, 0, UNIT): (2, False),
    (2, UNIT, UNIT): (1, True),
}


def case_cclm():
    def plan_for(rng, column):
        def chroma(block):
            if rng.random() < 0.8:
                block.cclm = rng.choice((1, 2, 3))
            else:
                chroma_mix(rng, block)
        random_units = random_plan(rng, 256, 64, chroma_settings=chroma, chroma_range=(4, 32))

        def plan(unit_x, unit_y):
            luma, chroma_leaves = random_units(unit_x, unit_y)
            if (column, unit_x, unit_y) in WHOLE_UNIT_CCLM:
                mode, whole_luma = WHOLE_UNIT_CCLM[(column, unit_x, unit_y)]
                if whole_luma:
                    luma = [(unit_x, unit_y, UNIT, UNIT, (lambda block: luma_mix(rng, block)))]
                chroma_leaves = [(unit_x // 2, unit_y // 2, UNIT // 2, UNIT // 2, setter(cclm=mode))]
            return luma, chroma_leaves
        return plan

    stream = engine_case("cclm", 301, 3, 1, plan_for)
    whole = [block.cclm for block in stream if block.comp != 0 and block.cclm and block.width == 32 and block.height == 32]
    print("%18s32x32 CCLM chroma blocks: %d LM, %d LM_L, %d LM_T"
          % ("", whole.count(1), whole.count(2), whole.count(3)))
    return stream


# One CTU of row 1 in a picture one CTU wide, which the bench plays twice
# with no reset between, as two pictures. Every unit is one 64x64 luma block
# and one 32x32 CCLM chroma block, and the upper two read the downsampled
# above row across the CTU's width.
REPEAT_CCLM = {(0, 0): 3, (UNIT, 0): 1, (0, UNIT): 2, (UNIT, UNIT): 1}


def case_repeat():
    def plan_for(rng, column):
        def plan(unit_x, unit_y):
            luma = [(unit_x, unit_y, UNIT, UNIT, (lambda block: luma_mix(rng, block)))]
            chroma = [(unit_x // 2, unit_y // 2, UNIT // 2, UNIT // 2, setter(cclm=REPEAT_CCLM[(unit_x, unit_y)]))]
            return luma, chroma
        return plan
    return engine_case("repeat", 1801, 1, 1, plan_for)


# Row 0 of a picture two CTUs wide, where nothing above the CTUs is
# available. The first unit of each CTU has one 32x32 CCLM chroma block: LM
# with neither side available, LM_T with no above side, and LM with only the
# left side.
TOP_EDGE_CCLM = {
    (0, 0, 0): 1,
    (0, UNIT, 0): 3,
    (1, 0, 0): 1,
}

# The lower units of the second CTU hold strips 64 samples long and 4 to 16
# across, on reference lines 1 and 2, with the modes that become the widest
# angles. Their main line reads past its last stored sample, which repeats.
# Each entry is (across, mode, ref_idx) of a strip 64 wide. The tall strips
# of the other unit take mode 68 - mode, the mirrored direction.
WIDE_STRIPS = [(16, 11, 2), (8, 13, 2), (8, 13, 1), (4, 15, 2), (4, 15, 1), (8, 12, 2), (16, 10, 1)]


def wide_strips(unit_x, unit_y, tall):
    leaves = []
    offset = 0
    for across, mode, ref_idx in WIDE_STRIPS:
        if tall:
            leaf = (unit_x + offset, unit_y, across, UNIT, setter(mode=68 - mode, ref_idx=ref_idx))
        else:
            leaf = (unit_x, unit_y + offset, UNIT, across, setter(mode=mode, ref_idx=ref_idx))
        leaves.append(leaf)
        offset += across
    return leaves


def case_edge():
    def plan_for(rng, column):
        def chroma(block):
            if rng.random() < 0.6:
                block.cclm = rng.choice((1, 2, 3))
            else:
                chroma_mix(rng, block)
        random_units = random_plan(rng, 64, 32, chroma_settings=chroma, chroma_range=(4, 32))

        def plan(unit_x, unit_y):
            luma, chroma_leaves = random_units(unit_x, unit_y)
            if (column, unit_x, unit_y) in TOP_EDGE_CCLM:
                chroma_leaves = [(unit_x // 2, unit_y // 2, UNIT // 2, UNIT // 2,
                                  setter(cclm=TOP_EDGE_CCLM[(column, unit_x, unit_y)]))]
            if column == 1 and unit_y == UNIT:
                luma = wide_strips(unit_x, unit_y, unit_x == UNIT)
            return luma, chroma_leaves
        return plan

    stream = engine_case("edge", 1601, 2, 0, plan_for)
    top = [block.cclm for block in stream if block.comp != 0 and block.cclm and block.y0 == 0]
    print("%18sCCLM chroma blocks on the picture's top edge: %d LM, %d LM_L, %d LM_T"
          % ("", top.count(1), top.count(2), top.count(3)))
    return stream


def case_mip():
    rng = random.Random(402)
    jobs = []
    for width, height in luma_shapes():
        size_id = im.mip_size_id(width, height)
        full = (width, height) in ((4, 4), (8, 8), (4, 8), (8, 4), (16, 16), (8, 16), (16, 8))
        combos = [(mode, transpose) for mode in range(MIP_MODES[size_id]) for transpose in (False, True)]
        if not full:
            combos = [combos[(width + height + step * 5) % len(combos)] for step in range(2)]
            combos = [combos[0], (combos[1][0], not combos[0][1])]
        jobs.append(((width, height), [setter(mip=True, mip_mode=mode, mip_transpose=transpose)
                                       for mode, transpose in combos]))
    luma_regions = pack_jobs(jobs, UNIT)
    ctus, plan_for = job_plan(luma_regions, [], rng, lambda block: luma_mix(rng, block),
                              lambda block: chroma_mix(rng, block))
    stream = engine_case("mip", 403, ctus, 1, plan_for)
    seen = set()
    for block in stream:
        if block.mip:
            seen.add((im.mip_size_id(block.width, block.height), block.mip_mode, block.mip_transpose,
                      (block.width, block.height)))
    for size_id in range(3):
        combos = {(mode, transpose) for sid, mode, transpose, _ in seen if sid == size_id}
        shapes = {shape for sid, _, _, shape in seen if sid == size_id}
        print("%18ssize class %d: %d of %d mode and transpose pairs, %d block sizes"
              % ("", size_id, len(combos), 2 * MIP_MODES[size_id], len(shapes)))
    return stream


def case_mrl():
    def plan_for(rng, column):
        def luma(block):
            block.mode = rng.choice([1] + list(range(2, 67)))
            if block.y0 % CTU_SIZE != 0:
                block.ref_idx = rng.choices((0, 1, 2), weights=(10, 45, 45))[0]

        def plan(unit_x, unit_y):
            if unit_y == 0:
                leaves = tile(unit_x, unit_y, UNIT, UNIT, 4, 4)
            else:
                leaves = random_tree(rng, unit_x, unit_y, UNIT, UNIT, 4, 32, stop_weight(64))
            chroma = tile(unit_x // 2, unit_y // 2, UNIT // 2, UNIT // 2, 8, 8)
            return ([leaf + (luma,) for leaf in leaves],
                    [leaf + ((lambda block: chroma_mix(rng, block)),) for leaf in chroma])
        return plan
    return engine_case("mrl", 501, 1, 1, plan_for)


# A 4x4 block on reference line 1 or 2 with a mode of 2 to 13 reads its left
# line from the 8x4 block decoded just before it, below and to its left. Each
# 16x16 region of the first 32x32 holds two 4x4 blocks above an 8x4 block,
# then the reader. Everything else is one block, to keep the case short.
# Each entry is (mode, ref_idx) of a reader.
LEFT_READERS = [(12, 2), (10, 1), (2, 2), (13, 1)]


def case_mrl_left():
    def plan_for(rng, column):
        def luma(block):
            luma_mix(rng, block, mrl=False)

        def plan(unit_x, unit_y):
            chroma = [(unit_x // 2, unit_y // 2, UNIT // 2, UNIT // 2, (lambda block: chroma_mix(rng, block)))]
            if (unit_x, unit_y) != (0, 0):
                return [(unit_x, unit_y, UNIT, UNIT, luma)], chroma
            leaves = []
            for index, (mode, ref_idx) in enumerate(LEFT_READERS):
                x = 16 * (index % 2)
                y = 16 * (index // 2)
                leaves += [(x, y, 8, 8, luma), (x + 8, y, 8, 8, luma),
                           (x, y + 8, 4, 4, luma), (x + 4, y + 8, 4, 4, luma), (x, y + 12, 8, 4, luma),
                           (x + 8, y + 8, 4, 4, setter(mode=mode, ref_idx=ref_idx)),
                           (x + 12, y + 8, 4, 4, luma), (x + 8, y + 12, 8, 4, luma)]
            leaves += [(32, 0, 32, 32, luma), (0, 32, 32, 32, luma), (32, 32, 32, 32, luma)]
            return leaves, chroma
        return plan
    return engine_case("mrl_left", 511, 1, 1, plan_for)


def case_pdpc4():
    pdpc_modes = [0, 1, 18, 50, 2, 3, 4, 64, 65, 66]

    def plan_for(rng, column):
        def pick(block):
            block.mode = rng.choices((rng.choice(pdpc_modes), rng.randint(2, 66)), weights=(9, 1))[0]

        def plan(unit_x, unit_y):
            size = 4 if unit_y == 0 else 8
            leaves = tile(unit_x, unit_y, UNIT, UNIT, size, size)
            chroma = tile(unit_x // 2, unit_y // 2, UNIT // 2, UNIT // 2, 4, 4)
            return [leaf + (pick,) for leaf in leaves], [leaf + (pick,) for leaf in chroma]
        return plan
    return engine_case("pdpc4", 601, 1, 1, plan_for)


def case_corner():
    # Luma modes 2 and 66 read the corner through the [1 2 1] filter, so they
    # go on 8x8 blocks. Column 0 has no corner inside the picture.
    first_luma = [(18, 4), (34, 4), (2, 8), (66, 8), (33, 4), (35, 8)]
    first_chroma = [34, 34, 50, 18, 33, 35]

    def plan_for(rng, column):
        mode, size = first_luma[column]

        def diagonal(block):
            if (block.x0, block.y0) == (0, 0):
                block.mode = mode if block.comp == 0 else first_chroma[column]
            else:
                block.mode = rng.choice((2, 34, 66, 33, 35, 3, 65))

        def plan(unit_x, unit_y):
            if (unit_x, unit_y) == (0, 0):
                luma = [(x, y, w, h, diagonal) for x, y, w, h in tile(0, 0, 16, 16, size, size)]
                luma += [(x, y, w, h, diagonal) for x, y, w, h in tile(16, 0, 16, 16, 8, 8)]
                luma += [(x, y, w, h, (lambda block: luma_mix(rng, block)))
                         for x, y, w, h in tile(0, 16, 32, 16, 16, 16) + [(32, 0, 32, 32), (0, 32, 64, 32)]]
                chroma = [(x, y, w, h, diagonal) for x, y, w, h in tile(0, 0, 8, 8, 4, 4)]
                chroma += [(x, y, w, h, (lambda block: chroma_mix(rng, block)))
                           for x, y, w, h in [(8, 0, 8, 8), (0, 8, 16, 8), (16, 0, 16, 16), (0, 16, 32, 16)]]
                return luma, chroma
            luma = tile(unit_x, unit_y, UNIT, UNIT, 32, 32)
            chroma = tile(unit_x // 2, unit_y // 2, UNIT // 2, UNIT // 2, 16, 16)
            first = unit_y == 0
            return ([leaf + ((diagonal if first else (lambda block: luma_mix(rng, block))),) for leaf in luma],
                    [leaf + ((lambda block: chroma_mix(rng, block)),) for leaf in chroma])
        return plan
    return engine_case("corner", 701, 6, 1, plan_for)


def case_ring():
    def plan_for(rng, column):
        return random_plan(rng, 32, 24, luma_range=(4, 8), chroma_range=(4, 8))
    return engine_case("ring", 801, 2, 1, plan_for)


def case_top_workload():
    def plan_for(rng, column, row):
        return random_plan(rng, 16, 16, luma_range=(4, 4), chroma_range=(4, 4))
    return top_case("workload", 901, 3, 4 * CTU_SIZE, plan_for)


# SPLIT BLOCKS
# CTUs whose 8x8 luma regions are each split into two 8x4 or two 4x8
# blocks, with one 4x4 Cb and one 4x4 Cr block per region, planar, DC and
# angular modes, and no CCLM, MIP or reference line other than 0. They
# follow one another in row 1 as columns 0 (8x4) and 1 (4x8). Column 2
# holds one block per unit: it only ends the measure of column 1, which
# runs from its first reconstruction beat to that of the next CTU.
SPLIT_LEAVES = {0: (8, 4), 1: (4, 8)}


def split_units(column, luma, chroma):
    def plan(unit_x, unit_y):
        if column not in SPLIT_LEAVES:
            return ([(unit_x, unit_y, UNIT, UNIT, luma)],
                    [(unit_x // 2, unit_y // 2, UNIT // 2, UNIT // 2, chroma)])
        width, height = SPLIT_LEAVES[column]
        return (leaves_with(tile(unit_x, unit_y, UNIT, UNIT, width, height), luma),
                leaves_with(tile(unit_x // 2, unit_y // 2, UNIT // 2, UNIT // 2, 4, 4), chroma))
    return plan


def split_plan(rng, column):
    luma = lambda block: luma_mix(rng, block, mrl=False, mip=False)
    chroma = lambda block: chroma_directional(rng, block)
    return split_units(column, luma, chroma)


def check_split_stream(stream, row):
    for column, (width, height) in SPLIT_LEAVES.items():
        blocks = [block for block in stream if (block.ctu_row, block.ctu_col) == (row, column)]
        luma = [block for block in blocks if block.comp == 0]
        assert len(luma) == 512 and all((block.width, block.height) == (width, height) for block in luma)
        assert len(blocks) - len(luma) == 512 and all(block.width == block.height == 4 for block in blocks if block.comp)
        assert not any(block.mip or block.cclm or block.ref_idx for block in blocks)


def case_split_blocks():
    stream = engine_case("split_blocks", 2401, 3, 1, lambda rng, column: split_plan(rng, column))
    check_split_stream(stream, 1)
    return stream


# CTUs of 8x4 and of 4x8 luma blocks in row 1, each block angular and on
# reference line 1 or 2 below the CTU's first row of blocks, with 4x4 chroma.
# Such a block reads only once the block before is clipped.
def lines_plan(rng, column):
    def luma(block):
        block.mode = rng.randint(2, 66)
        if block.y0 % CTU_SIZE != 0:
            block.ref_idx = rng.choice((1, 2))
    chroma = lambda block: chroma_directional(rng, block)
    return split_units(column, luma, chroma)


def case_split_lines():
    return engine_case("split_lines", 2403, 3, 1, lines_plan)


# The same CTUs in row 1 on engine 1 of a picture two rows high. Row 0
# holds one block per unit, so row 1 starts soon.
def case_top_split_blocks():
    def plan_for(rng, column, row):
        return split_plan(rng, column if row == 1 else None)
    stream = top_case("split_blocks", 2501, 3, 2 * CTU_SIZE, plan_for, engines=0x3)
    check_split_stream(stream, 1)
    return stream


# One column, and row 8 is 8 samples high, which keeps the run short. Rows 4
# to 6 hold one block per 64x64 luma unit and 32x32 chroma unit, which take
# about half the cycles of the mixed rows.
def case_top_rows9():
    height = 8 * CTU_SIZE + 8
    large_rows = (4, 5, 6)

    def mixed_plan(rng, column, row):
        return random_plan(rng, 256, 64, rows=min(CTU_SIZE, height - row * CTU_SIZE))

    def plan_for(rng, column, row):
        if row not in large_rows:
            return mixed_plan(rng, column, row)

        def plan(unit_x, unit_y):
            luma = [(unit_x, unit_y, UNIT, UNIT, (lambda block: luma_mix(rng, block)))]
            chroma = [(unit_x // 2, unit_y // 2, UNIT // 2, UNIT // 2, (lambda block: chroma_mix(rng, block)))]
            return luma, chroma
        return plan
    return top_case("rows9", 1001, 1, height, plan_for, replaced_rows=large_rows, replaced_plan=mixed_plan)


# One column, and row 1 is 16 samples high,, which keeps the runs on this case short.
def case_top_short():
    height = CTU_SIZE + 16

    def plan_for(rng, column, row):
        return random_plan(rng, 2048, 512, luma_range=(16, 64), chroma_range=(8, 32),
                           rows=min(CTU_SIZE, height - row * CTU_SIZE))
    return top_case("short", 1101, 1, height, plan_for)


# Three columns, so that column 1 of row 1 waits for column 2 of row 0, the
# last one. Row 1 is 16 samples high. Row 0 has large blocks, and the block
# at the right end of each CTU's top edge predicts with mode 66 from the
# whole above-right record.
def case_top_stall():
    height = CTU_SIZE + 16

    def plan_for(rng, column, row):
        rows = min(CTU_SIZE, height - row * CTU_SIZE)

        def luma(block):
            if block.y0 == 0 and block.x0 + block.width == CTU_SIZE:
                block.mode = 66
            else:
                luma_mix(rng, block)

        def chroma(block):
            if block.y0 == 0 and block.x0 + block.width == CTU_SIZE // 2:
                block.mode = 66
            else:
                chroma_directional(rng, block)

        def plan(unit_x, unit_y):
            if rows < UNIT:
                luma_leaves = tile(unit_x, unit_y, UNIT, rows, 16, rows)
                chroma_leaves = tile(unit_x // 2, unit_y // 2, UNIT // 2, rows // 2, 8, rows // 2)
            else:
                luma_leaves = random_tree(rng, unit_x, unit_y, UNIT, UNIT, 32, 64, stop_weight(2048))
                chroma_leaves = random_tree(rng, unit_x // 2, unit_y // 2, UNIT // 2, UNIT // 2, 16, 32,
                                            stop_weight(512))
            return [leaf + (luma,) for leaf in luma_leaves], [leaf + (chroma,) for leaf in chroma_leaves]
        return plan
    return top_case("stall", 1201, 3, height, plan_for)


# Thirty-nine columns, so that record 38 lies partly in above-line bank 3
# (words 768 and up). Row 0 has the largest blocks, which keeps its CTUs
# short, and row 1 is 8 samples high and predicts vertically, so every
# sample of every record reaches an output.
def case_top_wide():
    height = CTU_SIZE + 8

    def plan_for(rng, column, row):
        def luma(block):
            block.mode = rng.choice((0, 50)) if row == 0 else 50

        def chroma(block):
            block.mode = rng.choice((0, 50)) if row == 0 else 50

        def plan(unit_x, unit_y):
            if row == 0:
                luma_leaves = tile(unit_x, unit_y, UNIT, UNIT, 64, 64)
                chroma_leaves = tile(unit_x // 2, unit_y // 2, UNIT // 2, UNIT // 2, 32, 32)
            else:
                luma_leaves = tile(unit_x, unit_y, UNIT, 8, 16, 8)
                chroma_leaves = tile(unit_x // 2, unit_y // 2, UNIT // 2, 4, 8, 4)
            return [leaf + (luma,) for leaf in luma_leaves], [leaf + (chroma,) for leaf in chroma_leaves]
        return plan
    return top_case("wide", 1501, 39, height, plan_for)


# Pictures of one row, 8 luma samples high, on engine 0 alone, for the
# starts around a fabric reset. The two differ in width.
def start_plan(rng, column, row):
    def luma(block):
        luma_mix(rng, block, mrl=False)

    def plan(unit_x, unit_y):
        luma_leaves = tile(unit_x, unit_y, UNIT, 8, 16, 8)
        chroma_leaves = tile(unit_x // 2, unit_y // 2, UNIT // 2, 4, 8, 4)
        return ([leaf + (luma,) for leaf in luma_leaves],
                [leaf + ((lambda block: chroma_directional(rng, block)),) for leaf in chroma_leaves])
    return plan


def case_top_handshake():
    return top_case("handshake", 1301, 2, 8, start_plan, engines=0x1)


def case_top_restart():
    return top_case("restart", 1401, 1, 8, start_plan, engines=0x1)


# Two pictures two CTUs wide around a core reset. The first runs row 0 alone,
# 8 samples high, on engine 0 and leaves its bottom rows in the above-line
# records. The second has engine 0 disabled, so its row 0 counts as finished
# and engine 1 starts row 1 as soon as the reset ends, from those records.
# Each CTU of row 1 ends at its top right in a 16x8 block with mode 66, which
# reads the record of the next column.
def case_top_no_engine0():
    rng = random.Random(1701)
    width_ctus = 2

    # row 0 alone
    first = Picture(width_ctus, 8)
    command = []
    reconstruction = []
    stream = []
    for column in range(width_ctus):
        blocks = build_ctu(column, 0, start_plan(rng, column, 0), 8)
        reconstruction += decode_ctu(first, blocks, rng, DEFAULT_POLICY)
        for block in blocks:
            command += formats.command_lines(block)
        stream += blocks
    folder = prepare_folder(os.path.join("top", "records"))
    formats.write_lines(os.path.join(folder, "params.hex"),
                        ["%x" % value for value in [width_ctus, 1, 1, 0x1, len(command), len(reconstruction)] + [0] * 6])
    formats.write_lines(os.path.join(folder, "cmd0.hex"), command)
    formats.write_lines(os.path.join(folder, "rec0.hex"), reconstruction)
    for engine in (1, 2, 3):
        formats.write_lines(os.path.join(folder, "cmd%d.hex" % engine), [])
        formats.write_lines(os.path.join(folder, "rec%d.hex" % engine), [])
    replay_check(folder, [reconstruction, [], [], []])
    summary("top/records", stream, command, reconstruction, ", %d CTUs of row 0 on engine 0" % width_ctus)

    # row 1 from the records of row 0
    records = [first.record(column, 0) for column in range(width_ctus)]
    store = [0] * ABOVE_WORDS
    for column, samples in enumerate(records):
        store_record(store, column, samples)
    height = CTU_SIZE + 8
    second = Picture(width_ctus, height)
    second.seed_above(1, records)

    def row_plan(rng, column):
        def luma(block):
            if block.x0 + block.width == CTU_SIZE:
                block.mode = 66
            else:
                luma_mix(rng, block, mrl=False)
        return lambda unit_x, unit_y: ([leaf + (luma,) for leaf in tile(unit_x, unit_y, UNIT, 8, 16, 8)],
                                       [leaf + ((lambda block: chroma_directional(rng, block)),)
                                        for leaf in tile(unit_x // 2, unit_y // 2, UNIT // 2, 4, 8, 4)])

    command = []
    reconstruction = []
    stream = []
    for column in range(width_ctus):
        blocks = build_ctu(column, 1, row_plan(rng, column), height)
        reconstruction += decode_ctu(second, blocks, rng, DEFAULT_POLICY)
        for block in blocks:
            command += formats.command_lines(block)
        stream += blocks
    folder = prepare_folder(os.path.join("top", "no_engine0"))
    formats.write_lines(os.path.join(folder, "params.hex"),
                        ["%x" % value for value in [width_ctus, 2, 1, 0x2, 0, 0, len(command), len(reconstruction)]
                         + [0] * 4])
    for engine in range(4):
        formats.write_lines(os.path.join(folder, "cmd%d.hex" % engine), command if engine == 1 else [])
        formats.write_lines(os.path.join(folder, "rec%d.hex" % engine), reconstruction if engine == 1 else [])
    replay_check(folder, [[], reconstruction, [], []], store)
    summary("top/no_engine0", stream, command, reconstruction,
            ", %d CTUs of row 1 on engine 1, from the records of top/records" % width_ctus)



# Engine 2 disabled in a picture two CTUs wide and four rows high, with
# 64x64 luma and 32x32 chroma blocks. Row 3 predicts from the records of
# row 1. The blocks along each CTU's top edge read the above line, and with
# mode 66 the next column's record too.
def case_top_no_engine2():
    def plan_for(rng, column, row):
        def luma(block):
            if block.y0 == 0:
                block.mode = rng.choice((0, 50, 66))
            else:
                luma_mix(rng, block)

        def chroma(block):
            if block.y0 == 0:
                block.mode = rng.choice((0, 50, 66))
            else:
                chroma_mix(rng, block)
        return lambda unit_x, unit_y: ([(unit_x, unit_y, UNIT, UNIT, luma)],
                                       [(unit_x // 2, unit_y // 2, UNIT // 2, UNIT // 2, chroma)])

    top_case("no_engine2", 1801, 2, 4 * CTU_SIZE, plan_for, engines=0xB)


# BLOCK RATE
# One row 64 samples high, four CTUs on engine 0, one luma block size per CTU:
# 16x16, 32x32, 64x64 and 8x8. The luma modes are planar and angular modes
# that leave the lanes at one sample per lane per cycle: no negative angle,
# and no PDPC but that of modes 18 and 50, whose side sample is one per beat
# or consecutive. Chroma is one 32x32 planar block per unit.
RATE_SIZES = (16, 32, 64, 8)
RATE_MODES = (0, 50, 18, 51, 17)


def case_top_block_rate():
    height = UNIT
    counter = [0]

    def plan_for(rng, column, row):
        size = RATE_SIZES[column]

        def luma(block):
            block.mode = RATE_MODES[counter[0] % len(RATE_MODES)]
            counter[0] += 1

        def plan(unit_x, unit_y):
            return ([leaf + (luma,) for leaf in tile(unit_x, unit_y, UNIT, UNIT, size, size)],
                    [(unit_x // 2, unit_y // 2, UNIT // 2, UNIT // 2, setter(mode=0))])
        return plan
    stream = top_case("block_rate", 1901, len(RATE_SIZES), height, plan_for, engines=0x1)
    for block in stream:
        if block.comp == 0:
            scale = im.pdpc_scale(block.width, block.height, block.mode)
            assert block.mode in (0, 18, 50) or scale is None or scale < 0


# DEPENDENT BLOCKS
# One CTU on engine 0 whose luma blocks each use the samples of the block
# before them. The first three units are rows of 8x8, 16x16 and 32x32
# blocks (strips split left to right), and the last holds 8x8 blocks in
# z-order, which adds above, above-right and below-left neighbors. Modes
# run planar, planar, DC, DC, so every pair of the two follows once in
# every four blocks. Chroma is one 32x32 planar block per unit.
DEPENDENT_UNITS = {(0, 0): 8, (UNIT, 0): 16, (0, UNIT): 32}
DEPENDENT_MODES = (0, 0, 1, 1)


def strips(x, y, size):
    leaves = []
    for top in range(y, y + UNIT, size):
        leaves += tile(x, top, UNIT, size, size, size)
    return leaves


def case_top_dependent():
    counter = [0]

    def luma(block):
        block.mode = DEPENDENT_MODES[counter[0] % len(DEPENDENT_MODES)]
        counter[0] += 1

    def plan_for(rng, column, row):
        def plan(unit_x, unit_y):
            size = DEPENDENT_UNITS.get((unit_x, unit_y))
            leaves = strips(unit_x, unit_y, size) if size else tile(unit_x, unit_y, UNIT, UNIT, 8, 8)
            return leaves_with(leaves, luma), [(unit_x // 2, unit_y // 2, UNIT // 2, UNIT // 2, setter(mode=0))]
        return plan
    return top_case("dependent", 2601, 1, CTU_SIZE, plan_for, engines=0x1)


# PICTURE SEQUENCES
# One stream holds several pictures one CTU wide, each in row 0 and each
# started right after the one before with no reset, as a pending start does.
# Nothing of one picture is available to the next, so each is decoded on a
# fresh model picture. A picture may end at any multiple of 8 lines. Each
# unit across the bottom edge is then split implicitly into halves until the
# parts lie inside, and plan(comp, part) gives the leaves of each part, with
# comp 1 for the chroma pair.
#
# A leaf may carry a dict of extras:
#   residual     function (block, x, y, prediction) giving the residual
#   sent         command fields sent in place of the model's legal ones; a
#                changed size sends zero residual beats for the size sent
#   unspecified  the block's samples are not specified: its reconstruction
#                lines keep rec_info and the bench skips the samples
#   stale        the block must predict otherwise if the top-right samples
#                that the picture before left were taken as available
# A picture's tail holds blocks sent after its last leaf and left out of the
# model, (block, extras) each, with unspecified samples.

UNSPECIFIED_SAMPLES = 1 << 30


def boundary_parts(top, rows, size):
    parts = []
    while rows > 0:
        if size <= rows:
            parts.append((top, size))
            top += size
            rows -= size
        size //= 2
    return parts


def cut_ctu(rows, plan):
    entries = []
    for unit_y in (0, UNIT):
        for unit_x in (0, UNIT):
            if unit_y >= rows:
                continue
            unit_rows = min(UNIT, rows - unit_y)
            for comp, scale in ((0, 1), (1, 2)):
                for top, part_rows in boundary_parts(unit_y // scale, unit_rows // scale, UNIT // scale):
                    part = (unit_x // scale, top, UNIT // scale, part_rows)
                    leaves = plan(comp, part)
                    if parse_tree([leaf[:4] for leaf in leaves], 0, part, {}) != len(leaves):
                        raise DecodingOrderError("component %d, part %s: the leaves are not those of a coding tree"
                                                 % (comp, part))
                    for x, y, width, height, settings, *extras in leaves:
                        block = Block(comp=comp, x0=x, y0=y, log2w=im.log2(width), log2h=im.log2(height))
                        settings(block)
                        extras = extras[0] if extras else {}
                        entries.append((block, extras))
                        if comp:
                            entries.append((dataclasses.replace(block, comp=2), extras))
    entries[-1][0].ctu_last = True
    return entries


def sent_lines(block, extras):
    if "sent" not in extras:
        return formats.command_lines(block)
    sent = dataclasses.replace(block, **extras["sent"])
    lines = ["1%032x" % formats.pack_command(sent)]
    if (sent.log2w, sent.log2h) == (block.log2w, block.log2h):
        return lines + ["0%032x" % beat for beat in formats.residual_beats(block.residual)]
    assert not any(value for row in block.residual for value in row), "a changed size needs a zero residual"
    beats = max(1, (1 << sent.log2w) * (1 << sent.log2h) // 8)
    return lines + ["0%032x" % 0] * beats


def marked_lines(block, samples, extras):
    lines = formats.reconstruction_lines(block, samples)
    if extras.get("unspecified"):
        lines = ["%08x%020x" % (int(line[:8], 16) | UNSPECIFIED_SAMPLES, 0) for line in lines]
    return lines


def stale_prediction(picture, previous, block):
    x, y = picture.block_origin(block)
    stale = copy.deepcopy(picture)
    taken = 0
    for column in range(x + block.width, x + 2 * block.width):
        if (previous is not None and not picture.available(block.comp, column, y - 1)
                and previous.available(block.comp, column, y - 1)):
            stale.planes[block.comp][y - 1][column] = previous.planes[block.comp][y - 1][column]
            stale.decoded[block.comp][y - 1][column] = 1
            taken += 1
    assert taken == block.width, "the picture before leaves no top-right samples for %s" % describe(block)
    return stale.predict(block)[0], [previous.planes[block.comp][y - 1][column]
                                     for column in range(x + block.width, x + 2 * block.width)]


def describe(block):
    return "%s %dx%d at (%d, %d)" % (("Y", "Cb", "Cr")[block.comp], block.width, block.height, block.x0, block.y0)


def zero_residual(block, x, y, prediction):
    return [[0] * block.width for _ in range(block.height)]


def sequence_case(name, seed, pictures):
    rng = random.Random(seed)
    store = [rng.getrandbits(128) for _ in range(ABOVE_WORDS)]
    above_init = list(store)
    command = []
    reconstruction = []
    stream = []
    previous = None
    modelled = True
    for rows, plan, tail in pictures:
        picture = Picture(1, rows)
        entries = cut_ctu(rows, plan)
        if tail:
            entries[-1][0].ctu_last = False
            tail[-1][0].ctu_last = True

        for block, extras in entries:
            check_block(block)
            prediction, report = picture.predict(block)
            x, y = picture.block_origin(block)
            if extras.get("stale"):
                stale, samples = stale_prediction(picture, previous, block)
                assert stale != prediction, "%s predicts alike from the stale samples" % describe(block)
                print("%18s%s: top-right samples of the picture before %s; first predicted row %s, %s with them"
                      % ("", describe(block), samples, prediction[0], stale[0]))
            rule = extras.get("residual")
            block.residual = (rule(block, x, y, prediction) if rule
                              else draw_residual(rng, block.comp, x, y, prediction, DEFAULT_POLICY))
            samples, _ = picture.commit(block, prediction, block.residual, report)
            reconstruction += marked_lines(block, samples, extras)
            command += sent_lines(block, extras)
            stream.append(block)
            modelled = modelled and not ("sent" in extras or extras.get("unspecified"))

        for block, extras in tail:
            block.residual = [[rng.randint(-96, 96) for _ in range(block.width)] for _ in range(block.height)]
            reconstruction += marked_lines(block, block.residual, {**extras, "unspecified": True})
            command += sent_lines(block, extras)
            stream.append(block)
            modelled = False

        store_record(store, 0, picture.record(0, 0))
        previous = picture

    folder = prepare_folder(os.path.join("engine", name))
    formats.write_lines(os.path.join(folder, "params.hex"),
                        ["%x" % value for value in (1, 1, len(command), len(reconstruction), ABOVE_WORDS)])
    formats.write_lines(os.path.join(folder, "cmd.hex"), command)
    formats.write_lines(os.path.join(folder, "rec.hex"), reconstruction)
    formats.write_lines(os.path.join(folder, "above_init.hex"), hex_words(above_init))
    formats.write_lines(os.path.join(folder, "above_final.hex"), hex_words(store))
    if modelled:
        replay_pictures(folder, reconstruction)
    summary("engine/" + name, stream, command, reconstruction,
            ", %d pictures %s lines high" % (len(pictures), ", ".join(str(rows) for rows, _, _ in pictures)))
    return stream


# Each picture of the stream again on a fresh model picture
def replay_pictures(folder, expected):
    blocks = formats.read_commands(os.path.join(folder, "cmd.hex"))
    results = []

    def watch(block, report):
        results.extend(formats.reconstruction_lines(block, report["reconstruction"]))

    start = 0
    for index, block in enumerate(blocks):
        if block.ctu_last:
            replay_case([blocks[start:index + 1]], None, 1, 1, watch)
            start = index + 1
    assert results == expected, "replay of %s differs from the generated stream" % folder


def leaves_with(leaves, settings, extras=None):
    return [leaf + ((settings, extras) if extras else (settings,)) for leaf in leaves]


def large_leaves(part):
    x, y, width, rows = part
    return tile(x, y, width, rows, min(width // 2, 2 * rows), min(width // 2, rows))


# Four pictures: 56 lines, 64 lines, 8 lines, 16 lines. A picture that ends
# 8 to 56 lines into its CTU leaves the last writers of the neighbor columns
# at its bottom edge, which is the top of blocks on the same line in the next
# picture. Where such a block reads top-right samples of a part decoded after
# it, they are unavailable and substituted. The 64-line picture holds 4x4
# luma and chroma blocks with mode 66 on the band below line 48 (chroma 24),
# the 16-line picture 8x8 and 4x4 blocks with mode 66 on its first unit.
def case_cut():
    diagonal = setter(mode=66)
    stale = {"stale": True}

    def random_settings(rng):
        return (lambda block: luma_mix(rng, block, mrl=False, mip=False),
                lambda block: chroma_directional(rng, block))

    def any_picture(rng):
        luma, chroma = random_settings(rng)

        def plan(comp, part):
            return leaves_with(large_leaves(part), chroma if comp else luma)
        return plan

    def band_picture(rng):
        luma, chroma = random_settings(rng)

        def plan(comp, part):
            x, y, width, rows = part
            if x != 0:
                return leaves_with([part], chroma if comp else luma)
            if comp == 0:
                leaves = leaves_with([(0, 0, 32, 32), (32, 0, 32, 32)], luma)
                for left in (0, 32):
                    leaves += leaves_with([(left, 32, 16, 16), (left + 16, 32, 16, 16)], luma)
                    for corner in (left, left + 16):
                        band = tile(corner, 48, 16, 16, 4, 4)
                        leaves += [leaf + ((diagonal, stale) if leaf[:2] == (60, 56) else (diagonal,))
                                   for leaf in band]
                return leaves
            leaves = leaves_with([(0, 0, 16, 16), (16, 0, 16, 16), (0, 16, 16, 16), (16, 16, 8, 8), (24, 16, 8, 8)],
                                 chroma)
            for corner in (16, 24):
                leaves += [leaf + ((diagonal, stale) if leaf[:2] == (28, 28) else (diagonal,))
                           for leaf in tile(corner, 24, 8, 8, 4, 4)]
            return leaves
        return plan

    def top_picture(rng):
        luma, chroma = random_settings(rng)

        def plan(comp, part):
            x, y, width, rows = part
            if x != 0:
                return leaves_with(large_leaves(part), chroma if comp else luma)
            if comp == 0:
                leaves = []
                for left in (0, 16, 32):
                    leaves += leaves_with(tile(left, 0, 16, 16, 8, 8), diagonal)
                return leaves + [leaf + ((diagonal, stale) if leaf[:2] == (60, 8) else (diagonal,))
                                 for leaf in tile(48, 0, 16, 16, 4, 4)]
            leaves = leaves_with([(0, 0, 8, 8), (8, 0, 8, 8), (16, 0, 8, 8)], diagonal)
            return leaves + [leaf + ((diagonal, stale) if leaf[:2] == (28, 4) else (diagonal,))
                             for leaf in tile(24, 0, 8, 8, 4, 4)]
        return plan

    rng = random.Random(1901)
    return sequence_case("cut", 1902, [(56, any_picture(rng), []), (64, band_picture(rng), []),
                                       (8, any_picture(rng), []), (16, top_picture(rng), [])])



# A 4x4 CCLM block at chroma (8, 8) of the first unit, with both sides
# available. The residuals of the blocks before it set the samples that its
# picks read: downsampled luma 600 and 600 above (x 9 and 11), 600 and 100
# to the left (y 9 and 11), chroma 700 and 710 above, 1000 and 0 to the
# left, and collocated downsampled luma 431 throughout. With the above picks
# first, as H.266 orders them, minY 350, minC 350, maxY 600 and maxC 855 give
# a prediction of 512. The block's own residual is zero. Cb and Cr alike.
CCLM_ORDER_LUMA = {}
for _x in range(15, 24):
    for _y in range(16, 24):
        CCLM_ORDER_LUMA[(_x, _y)] = 431
for _x in range(17, 24):
    for _y in (14, 15):
        CCLM_ORDER_LUMA[(_x, _y)] = 600
for _y in (18, 19):
    CCLM_ORDER_LUMA.update({(13, _y): 657, (14, _y): 656})
for _y in (22, 23):
    CCLM_ORDER_LUMA.update({(13, _y): 133, (14, _y): 133, (15, _y): 0, (16, _y): 646})
CCLM_ORDER_CHROMA = {(9, 7): 700, (11, 7): 710, (7, 9): 1000, (7, 11): 0}


def exact_residual(targets):
    def residual(block, x, y, prediction):
        return [[targets.get((x + column, y + row), target_sample(block.comp, x + column, y + row))
                 - prediction[row][column] for column in range(block.width)] for row in range(block.height)]
    return residual


def case_cclm_order():
    rng = random.Random(2001)
    luma = lambda block: luma_mix(rng, block, mrl=False, mip=False)
    chroma = lambda block: chroma_directional(rng, block)
    luma_exact = {"residual": exact_residual(CCLM_ORDER_LUMA)}
    chroma_exact = {"residual": exact_residual(CCLM_ORDER_CHROMA)}

    def plan(comp, part):
        x = part[0]
        if x != 0:
            return leaves_with([part], chroma if comp else luma)
        if comp == 0:
            leaves = []
            for corner in ((0, 0), (16, 0), (0, 16), (16, 16)):
                leaves += leaves_with(tile(*corner, 16, 16, 8, 8), luma, luma_exact)
            return leaves + leaves_with([(32, 0, 32, 32), (0, 32, 32, 32), (32, 32, 32, 32)], luma)
        leaves = leaves_with([(0, 0, 8, 8), (8, 0, 8, 8), (0, 8, 8, 8)], chroma, chroma_exact)
        leaves += [(8, 8, 4, 4, setter(cclm=1), {"residual": zero_residual})]
        leaves += leaves_with([(12, 8, 4, 4), (8, 12, 4, 4), (12, 12, 4, 4)], chroma)
        return leaves + leaves_with([(16, 0, 16, 16), (0, 16, 16, 16), (16, 16, 16, 16)], chroma)

    stream = sequence_case("cclm_order", 2002, [(64, plan, [])])

    # The picks as built, whatever order the model takes them in
    picture = Picture(1, 64)
    for block in stream:
        if block.comp != 0 and block.cclm:
            prediction, report = picture.predict(block)
            assert report["positions_top"] == [1, 3] and report["positions_left"] == [1, 3]
            assert [report["downsampled_above"][i] for i in (1, 3)] == [600, 600]
            assert [report["downsampled_left"][i] for i in (1, 3)] == [600, 100]
            assert sorted(report["selected_chroma"]) == [0, 700, 710, 1000]
            assert all(value == 431 for row in report["collocated_luma"] for value in row)
            print("%18s%s with cclm 1: the model predicts %d (H.266 gives 512)"
                  % ("", describe(block), prediction[0][0]))
        picture.reconstruct(block, block.residual)
    return stream


# One picture 32 lines high with a 1x8 luma block, sent where the model has
# a 4x8 one, and a 2x16 chroma pair where it has 4x16. Each has one and four
# residual beats of zeros, so the size taken (4 wide, as the smallest in the
# table) predicts the model's samples whatever the ring pads. The blocks to
# their right predict horizontally from them.
def case_illegal_size():
    def plan_for(rng):
        luma = lambda block: luma_mix(rng, block, mrl=False, mip=False)
        chroma = lambda block: chroma_directional(rng, block)

        def plan(comp, part):
            if part[0] != 0:
                return leaves_with(large_leaves(part), chroma if comp else luma)
            if comp == 0:
                leaves = leaves_with([(0, 0, 8, 8), (8, 0, 8, 8), (0, 8, 8, 8)], luma)
                leaves += [(8, 8, 4, 8, setter(mode=1), {"residual": zero_residual, "sent": {"log2w": 0}}),
                           (12, 8, 4, 8, setter(mode=18))]
                return leaves + leaves_with([(16, 0, 16, 16), (0, 16, 16, 16), (16, 16, 16, 16), (32, 0, 32, 32)],
                                            luma)
            leaves = [(0, 0, 4, 16, setter(mode=50), {"residual": zero_residual, "sent": {"log2w": 1}}),
                      (4, 0, 4, 16, setter(mode=18))]
            return leaves + leaves_with([(8, 0, 8, 16), (16, 0, 16, 16)], chroma)
        return plan

    return sequence_case("illegal_size", 2102, [(32, plan_for(random.Random(2101)), [])])


# Two pictures. The first, 32 lines high, ends in a 32x32 luma DC block sent
# with cclm 1, its unit's chroma blocks without CCLM, and a 16x16 block with
# cclm 2 sent with comp 3, which is taken as luma. The samples of both are not
# specified, and no later block of the picture reads them. The second, 8
# lines high, writes the above-line record again: 64x8 luma and 32x4 chroma
# blocks with mode 50, which read nothing below their bottom edge.
def case_cclm_field():
    rng = random.Random(2201)
    luma = lambda block: luma_mix(rng, block, mrl=False, mip=False)
    chroma = lambda block: chroma_directional(rng, block)

    def first(comp, part):
        if comp:
            return leaves_with(large_leaves(part), chroma)
        if part[0] == 0:
            return leaves_with(large_leaves(part), luma)
        return [(64, 0, 32, 32, luma), (96, 0, 32, 32, setter(mode=1), {"sent": {"cclm": 1}, "unspecified": True})]

    def second(comp, part):
        return leaves_with([part], setter(mode=50))

    comp3 = Block(comp=0, x0=16, y0=0, log2w=4, log2h=4, cclm=0)
    tail = [(comp3, {"sent": {"comp": 3, "cclm": 2}})]
    return sequence_case("cclm_field", 2202, [(32, first, tail), (8, second, [])])


# Two pictures 16 lines high. The first unit's chroma of the first picture
# ends in a 16x4 pair with cclm 2 sent with mip 1, mip_mode 7 and transposed,
# then a 16x4 pair with mode 18 sent with ref_idx 1. The samples of both are
# not specified and no later block reads them. Every chroma block of the
# second picture uses CCLM, so each takes its own downsampled luma only if
# the first pair left none behind.
def case_luma_fields():
    rng = random.Random(2301)
    luma = lambda block: luma_mix(rng, block, mrl=False, mip=False)
    cclm = lambda block: setattr(block, "cclm", rng.choice((1, 2, 3)))
    unspecified_mip = {"sent": {"mip": True, "mip_mode": 7, "mip_transpose": True}, "unspecified": True}
    unspecified_line = {"sent": {"ref_idx": 1}, "unspecified": True}

    def first(comp, part):
        if comp == 0:
            return leaves_with(large_leaves(part), luma)
        if part[0] == 0:
            return leaves_with(large_leaves(part), cclm)
        return [(32, 0, 16, 8, cclm),
                (48, 0, 16, 4, setter(cclm=2), unspecified_mip),
                (48, 4, 16, 4, setter(mode=18), unspecified_line)]

    def second(comp, part):
        return leaves_with(large_leaves(part), cclm if comp else luma)

    return sequence_case("luma_fields", 2302, [(16, first, []), (16, second, [])])


CASE_LIST = {
    "engine/workload": case_workload,
    "engine/modes": case_modes,
    "engine/cclm": case_cclm,
    "engine/edge": case_edge,
    "engine/repeat": case_repeat,
    "engine/mip": case_mip,
    "engine/mrl": case_mrl,
    "engine/mrl_left": case_mrl_left,
    "engine/pdpc4": case_pdpc4,
    "engine/corner": case_corner,
    "engine/ring": case_ring,
    "engine/cut": case_cut,
    "engine/cclm_order": case_cclm_order,
    "engine/illegal_size": case_illegal_size,
    "engine/cclm_field": case_cclm_field,
    "engine/luma_fields": case_luma_fields,
    "engine/split_blocks": case_split_blocks,
    "engine/split_lines": case_split_lines,
    "top/workload": case_top_workload,
    "top/rows9": case_top_rows9,
    "top/short": case_top_short,
    "top/stall": case_top_stall,
    "top/wide": case_top_wide,
    "top/handshake": case_top_handshake,
    "top/restart": case_top_restart,
    "top/no_engine0": case_top_no_engine0,
    "top/no_engine2": case_top_no_engine2,
    "top/block_rate": case_top_block_rate,
    "top/split_blocks": case_top_split_blocks,
    "top/dependent": case_top_dependent,
}


def main():
    names = sys.argv[1:]
    if not names:
        names = list(CASE_LIST)
        for level in ("engine", "top"):
            shutil.rmtree(os.path.join(CASES, level), ignore_errors=True)
    for name in names:
        CASE_LIST[name]()


if __name__ == "__main__":
    main()
