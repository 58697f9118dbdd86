import os
import sys
from dataclasses import dataclass, field

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import intra_model as im

CTU_SIZE = 128
RECORD_SAMPLES = 256
COMPONENT_NAMES = ("Y", "Cb", "Cr")


@dataclass
class Block:
    comp: int
    x0: int
    y0: int
    log2w: int
    log2h: int
    mode: int = 0
    cclm: int = 0
    mip: bool = False
    mip_mode: int = 0
    mip_transpose: bool = False
    ref_idx: int = 0
    ctu_last: bool = False
    ctu_col: int = 0
    ctu_row: int = 0
    residual: list = field(default=None, repr=False)

    @property
    def width(self):
        return 1 << self.log2w

    @property
    def height(self):
        return 1 << self.log2h


def describe_block(block):
    kind = ("mip mode %d%s" % (block.mip_mode, " transposed" if block.mip_transpose else "")
            if block.mip else ("cclm %d" % block.cclm if block.cclm else "mode %d" % block.mode))
    return ("%s %dx%d at (%d, %d) of CTU (%d, %d), %s, ref_idx %d%s"
            % (COMPONENT_NAMES[block.comp], block.width, block.height, block.x0, block.y0,
               block.ctu_row, block.ctu_col, kind, block.ref_idx,
               ", ctu_last" if block.ctu_last else ""))


def component_shift(comp):
    return 0 if comp == 0 else 1


class Picture:
    def __init__(self, width_ctus, height):
        self.width_ctus = width_ctus
        self.height = height
        self.size = []
        self.planes = []
        self.decoded = []
        for comp in range(3):
            shift = component_shift(comp)
            width = (width_ctus * CTU_SIZE) >> shift
            rows = height >> shift
            self.size.append((width, rows))
            self.planes.append([[0] * width for _ in range(rows)])
            self.decoded.append([bytearray(width) for _ in range(rows)])
        self.ctu_top = [0, 0, 0]

    # SAMPLE ACCESS
    # Every read of a neighbor goes through here. Reads above the current
    # CTU stop at its top edge minus one row, which is all the above-line
    # record holds.

    def available(self, comp, x, y):
        width, rows = self.size[comp]
        return 0 <= x < width and 0 <= y < rows and self.decoded[comp][y][x] == 1

    def read(self, comp, x, y):
        assert y >= self.ctu_top[comp] - 1, "read above the above-line record"
        assert self.available(comp, x, y), "read of a sample that is not reconstructed"
        return self.planes[comp][y][x]

    def read_if_available(self, comp, x, y):
        if not self.available(comp, x, y):
            return None
        return self.read(comp, x, y)

    # ABOVE LINE

    def record(self, column, row):
        luma_row = min(row * CTU_SIZE + CTU_SIZE - 1, self.height - 1)
        chroma_row = luma_row >> 1
        x = column * CTU_SIZE
        samples = list(self.planes[0][luma_row][x:x + CTU_SIZE])
        for comp in (1, 2):
            samples += self.planes[comp][chroma_row][x // 2:x // 2 + CTU_SIZE // 2]
        return samples

    def seed_above(self, row, records):
        luma_row = row * CTU_SIZE - 1
        for column, samples in enumerate(records[:self.width_ctus]):
            x = column * CTU_SIZE
            for index in range(CTU_SIZE):
                self.planes[0][luma_row][x + index] = samples[index]
                self.decoded[0][luma_row][x + index] = 1
            for comp in (1, 2):
                base = CTU_SIZE + (comp - 1) * CTU_SIZE // 2
                for index in range(CTU_SIZE // 2):
                    self.planes[comp][luma_row >> 1][x // 2 + index] = samples[base + index]
                    self.decoded[comp][luma_row >> 1][x // 2 + index] = 1

    # BLOCK PREDICTION

    def block_origin(self, block):
        shift = component_shift(block.comp)
        return ((block.ctu_col * CTU_SIZE) >> shift) + block.x0, ((block.ctu_row * CTU_SIZE) >> shift) + block.y0

    def reference_lines(self, comp, x, y, width, height, distance):
        top = [self.read_if_available(comp, x - 1 - distance + i, y - 1 - distance)
               for i in range(2 * width + distance + 1)]
        left = [self.read_if_available(comp, x - 1 - distance, y - 1 - distance + i)
                for i in range(2 * height + distance + 1)]
        return top, left

    def predict(self, block):
        comp = block.comp
        width, height = block.width, block.height
        x, y = self.block_origin(block)
        self.ctu_top = [(block.ctu_row * CTU_SIZE) >> component_shift(c) for c in range(3)]
        report = {}

        if comp != 0 and block.cclm:
            prediction = self.predict_cclm(block, x, y, report)
            report["prediction"] = prediction
            return prediction, report

        ref_idx = block.ref_idx if comp == 0 and not block.mip else 0
        raw_top, raw_left = self.reference_lines(comp, x, y, width, height, im.REF_DISTANCE[ref_idx])
        top, left = im.substitute_references(raw_top, raw_left)
        report["available_top"] = sum(sample is not None for sample in raw_top)
        report["available_left"] = sum(sample is not None for sample in raw_left)
        report["ref_above"] = top
        report["ref_left"] = left

        if block.mip:
            reduced, inputs = im.mip_reduced_prediction(width, height, block.mip_mode,
                                                        block.mip_transpose, top, left)
            prediction = im.mip_upsample(width, height, reduced, top, left)
            report["mip_size_id"] = im.mip_size_id(width, height)
            report["mip_inputs"] = inputs
            report["mip_reduced"] = reduced
        else:
            mapped = im.wide_angle_mode(block.mode, width, height)
            report["wide_angle_mode"] = mapped
            report["ref_smooth"] = im.reference_smoothing(comp, width, height, block.mode, ref_idx)
            if block.mode >= 2:
                report["filter"] = im.interpolation_filter(comp, width, height, block.mode, ref_idx)
            scale = im.pdpc_scale(width, height, mapped) if im.pdpc_applies(mapped, ref_idx) else None
            report["pdpc_scale"] = scale if scale is not None and scale >= 0 else "off"
            prediction, used_top, used_left = im.predict_regular(comp, width, height, block.mode,
                                                                 ref_idx, top, left)
            if report["ref_smooth"]:
                report["smoothed_above"] = used_top
                report["smoothed_left"] = used_left
        report["prediction"] = prediction
        return prediction, report

    # CCLM
    # H.266 section 8.4.5.2.14 at 4:2:0 with the six-tap luma downsampling
    # (sps_chroma_vertical_collocated_flag equal to 0). At a CTU's top edge
    # the above luma is the single row of the above-line record.

    def downsampled_luma(self, x, y, left_column):
        return (self.read(0, left_column, y) + self.read(0, left_column, y + 1)
                + 2 * self.read(0, x, y) + 2 * self.read(0, x, y + 1)
                + self.read(0, x + 1, y) + self.read(0, x + 1, y + 1) + 4) >> 3

    def predict_cclm(self, block, x, y, report):
        comp = block.comp
        width, height = block.width, block.height
        luma_x, luma_y = 2 * x, 2 * y
        available_left = self.available(comp, x - 1, y)
        available_top = self.available(comp, x, y - 1)
        ctu_boundary = luma_y % CTU_SIZE == 0

        top_right = 0
        if block.cclm == im.CCLM_T:
            while top_right < width and self.available(comp, x + width + top_right, y - 1):
                top_right += 1
        left_below = 0
        if block.cclm == im.CCLM_L:
            while left_below < height and self.available(comp, x - 1, y + height + left_below):
                left_below += 1

        if block.cclm == im.CCLM_LT:
            count_top = width if available_top else 0
            count_left = height if available_left else 0
        else:
            count_top = width + min(top_right, height) if available_top and block.cclm == im.CCLM_T else 0
            count_left = height + min(left_below, width) if available_left and block.cclm == im.CCLM_L else 0
        report["count_top"] = count_top
        report["count_left"] = count_left

        if count_top == 0 and count_left == 0:
            return [[1 << (im.BIT_DEPTH - 1)] * width for _ in range(height)]

        collocated = []
        for row in range(height):
            line = []
            for column in range(width):
                center = luma_x + 2 * column
                left_column = center - 1 if (column > 0 or available_left) else center
                line.append(self.downsampled_luma(center, luma_y + 2 * row, left_column))
            collocated.append(line)

        def luma_left(position):
            return self.downsampled_luma(luma_x - 2, luma_y + 2 * position, luma_x - 3)

        def luma_above(position):
            center = luma_x + 2 * position
            left_column = center - 1 if (position > 0 or available_left) else center
            if ctu_boundary:
                return (self.read(0, left_column, luma_y - 1) + 2 * self.read(0, center, luma_y - 1)
                        + self.read(0, center + 1, luma_y - 1) + 2) >> 2
            return self.downsampled_luma(center, luma_y - 2, left_column)

        positions = im.cclm_pick_positions(block.cclm, available_top, available_left,
                                           count_top, count_left)
        selected_luma = [luma_above(position) for position in positions["top"]]
        selected_chroma = [self.read(comp, x + position, y - 1) for position in positions["top"]]
        selected_luma += [luma_left(position) for position in positions["left"]]
        selected_chroma += [self.read(comp, x - 1, y + position) for position in positions["left"]]
        report["downsampled_above"] = [luma_above(position) for position in range(count_top)]
        report["downsampled_left"] = [luma_left(position) for position in range(count_left)]

        a, b, k = im.cclm_parameters(selected_luma, selected_chroma)
        report["positions_left"] = positions["left"]
        report["positions_top"] = positions["top"]
        report["selected_luma"] = selected_luma
        report["selected_chroma"] = selected_chroma
        report["cclm_a_b_k"] = (a, b, k)
        report["collocated_luma"] = collocated
        return im.cclm_apply(collocated, a, b, k)

    # RECONSTRUCTION

    def reconstruct(self, block, residual):
        prediction, report = self.predict(block)
        return self.commit(block, prediction, residual, report)

    def commit(self, block, prediction, residual, report):
        reconstruction = im.reconstruct_samples(prediction, residual)
        x, y = self.block_origin(block)
        plane = self.planes[block.comp]
        decoded = self.decoded[block.comp]
        for row in range(block.height):
            for column in range(block.width):
                assert decoded[y + row][x + column] == 0, "block overlaps a reconstructed one"
                plane[y + row][x + column] = reconstruction[row][column]
                decoded[y + row][x + column] = 1
        report["residual"] = residual
        report["reconstruction"] = reconstruction
        return reconstruction, report


# ABOVE-LINE STORE
# 1,536 words of 128 bits, record c in words 20c to 20c+19.

ABOVE_WORDS = 1536
RECORD_WORDS = 20


def record_to_words(samples):
    packed = 0
    for index, sample in enumerate(samples):
        packed |= (sample & 0x3FF) << (10 * index)
    return [(packed >> (128 * word)) & ((1 << 128) - 1) for word in range(RECORD_WORDS)]


def words_to_record(words):
    packed = 0
    for index, word in enumerate(words):
        packed |= word << (128 * index)
    return [(packed >> (10 * index)) & 0x3FF for index in range(RECORD_SAMPLES)]


def store_record(store, column, samples):
    store[RECORD_WORDS * column:RECORD_WORDS * (column + 1)] = record_to_words(samples)


def load_record(store, column):
    return words_to_record(store[RECORD_WORDS * column:RECORD_WORDS * (column + 1)])


# ROW INTERLOCK
# Engine e holds rows e, e+4, ... and its progress is (current row, CTUs
# finished in it). A disabled engine decodes none of its rows and writes no
# record, so a row reads the records of the nearest enabled row above it.
# Row r may start column c when that row has finished min(c+2, width) CTUs
# or its engine has moved on to a later row, and at once when no enabled row
# is above it.

def nearest_enabled_row(row, enables):
    for above in range(row - 1, max(row - 5, -1), -1):
        if enables >> (above % 4) & 1:
            return above
    return -1


def interlock_allows(row, column, progress, width_ctus, enables=0xF):
    above = nearest_enabled_row(row, enables)
    if above < 0:
        return True
    above_row, finished = progress[above % 4]
    if above_row > above:
        return True
    return above_row == above and finished >= min(column + 2, width_ctus)


# DECODING ORDER
# Each 64x64 unit of a CTU, in z-order and clipped at the picture's bottom
# edge, sends the leaves of its luma coding tree, then those of its chroma
# tree, each chroma leaf as Cb and then Cr at the same place and size. A
# node splits into halves or into quarter, half and quarter, horizontally or
# vertically, and its children follow in order. A quad split gives the same
# order as a horizontal split and two vertical ones, so it needs no case of
# its own.

class DecodingOrderError(ValueError):
    pass


def tree_splits(x, y, width, height):
    splits = []
    if height >= 8:
        half = height // 2
        splits.append([(x, y, width, half), (x, y + half, width, half)])
    if width >= 8:
        half = width // 2
        splits.append([(x, y, half, height), (x + half, y, half, height)])
    if height >= 16:
        quarter = height // 4
        splits.append([(x, y, width, quarter), (x, y + quarter, width, 2 * quarter),
                       (x, y + 3 * quarter, width, quarter)])
    if width >= 16:
        quarter = width // 4
        splits.append([(x, y, quarter, height), (x + quarter, y, 2 * quarter, height),
                       (x + 3 * quarter, y, quarter, height)])
    return splits


# Returns the index after the leaves that fill the region, or None. The
# leaves that fill a region are fixed by its area, so the first split that
# fits is the only answer.
def parse_tree(leaves, start, region, memo):
    key = (start, region)
    if key in memo:
        return memo[key]
    x, y, width, height = region
    end = None
    if start < len(leaves):
        leaf_x, leaf_y, leaf_width, leaf_height = leaves[start]
        if leaves[start] == region:
            end = start + 1
        elif (leaf_x, leaf_y) == (x, y) and leaf_width <= width and leaf_height <= height:
            for parts in tree_splits(x, y, width, height):
                index = start
                for part in parts:
                    index = parse_tree(leaves, index, part, memo)
                    if index is None:
                        break
                if index is not None:
                    end = index
                    break
    memo[key] = end
    return end


def check_decoding_order(blocks, picture_height):
    first = blocks[0]
    where = "CTU (%d, %d)" % (first.ctu_row, first.ctu_col)
    rows = min(CTU_SIZE, picture_height - first.ctu_row * CTU_SIZE)
    index = 0
    for unit_y in (0, 64):
        for unit_x in (0, 64):
            if unit_y >= rows:
                continue
            unit_rows = min(64, rows - unit_y)
            unit = "%s, unit (%d, %d)" % (where, unit_x, unit_y)

            luma = []
            while index < len(blocks) and blocks[index].comp == 0:
                block = blocks[index]
                luma.append((block.x0, block.y0, block.width, block.height))
                index += 1
            if parse_tree(luma, 0, (unit_x, unit_y, 64, unit_rows), {}) != len(luma):
                raise DecodingOrderError("%s: its %d luma blocks, from block %d of the CTU, are not the leaves of a coding "
                                         "tree in decoding order" % (unit, len(luma), index - len(luma)))

            chroma = []
            start = index
            while index < len(blocks) and blocks[index].comp != 0:
                first_half = blocks[index]
                second_half = blocks[index + 1] if index + 1 < len(blocks) else None
                place = (first_half.x0, first_half.y0, first_half.width, first_half.height)
                if (first_half.comp != 1 or second_half is None or second_half.comp != 2
                        or (second_half.x0, second_half.y0, second_half.width, second_half.height) != place):
                    raise DecodingOrderError("%s: block %d of the CTU is not a Cb block followed by the Cr block at its "
                                             "place and size" % (unit, index))
                chroma.append(place)
                index += 2
            region = (unit_x // 2, unit_y // 2, 32, unit_rows // 2)
            if parse_tree(chroma, 0, region, {}) != len(chroma):
                raise DecodingOrderError("%s: its %d chroma blocks, from block %d of the CTU, are not the leaves of a coding "
                                         "tree in decoding order" % (unit, len(chroma), start))
    if index != len(blocks):
        raise DecodingOrderError("%s: block %d of the CTU lies outside the order of the units" % (where, index))


# CASE REPLAY

def ctus_of_stream(stream):
    ctus = []
    current = []
    for block in stream:
        current.append(block)
        if block.ctu_last:
            ctus.append(current)
            current = []
    assert not current, "stream ends inside a CTU"
    return ctus


def replay_case(streams, above_words, width_ctus, height_ctus, watch=None):
    ctus = []
    for stream in streams:
        ctus += ctus_of_stream(stream)
    ctus.sort(key=lambda blocks: (blocks[0].ctu_row, blocks[0].ctu_col))
    first_row = ctus[0][0].ctu_row
    picture = Picture(width_ctus, height_ctus * CTU_SIZE)
    if first_row > 0 and above_words is not None:
        records = [load_record(above_words, column) for column in range(width_ctus)]
        picture.seed_above(first_row, records)

    # Rows of a disabled engine are missing from the streams, and the row
    # below them reads the records of the last row decoded.
    last_row = first_row
    for blocks in ctus:
        row = blocks[0].ctu_row
        if row > last_row + 1:
            picture.seed_above(row, [picture.record(column, last_row) for column in range(width_ctus)])
        last_row = row
        for block in blocks:
            _, report = picture.reconstruct(block, block.residual)
            if watch is not None:
                watch(block, report)
    return picture
