from dataclasses import dataclass, field

import numpy as np

from model import entropy, intra, transform
from model import tables as t
from model.intra import BLOCK_POSITION, Neighbours, block_index

# adaptive quantization of the final revision: registers in the addresses that the base reserves
ADDR_AQ_CTRL = 0x040
ADDR_AQ_MAP = (0x044, 0x048, 0x04C, 0x050, 0x054, 0x058)
# threshold steps for each step of the adapted QP' above and below the register's
ADDR_TH_STEP = {"th1_up": 0x05C, "th1_down": 0x060, "th2_up": 0x064, "th2_down": 0x068}
FINAL_ADDRESSES = (ADDR_AQ_CTRL,) + ADDR_AQ_MAP + tuple(ADDR_TH_STEP.values())
# AQ_CTRL.HOLD: while set, a picture start loads the base settings but leaves the final ones in their shadows
AQ_HOLD = 1 << 8
# settings of the final revision, which HOLD keeps together
FINAL_FIELDS = ("aq_base", "aq_map", "th1_up", "th1_down", "th2_up", "th2_down")

AQ_ENTRIES = 16
AQ_BASE_RESET = 20
AQ_OFFSET_MIN = -32
AQ_OFFSET_MAX = 31
QP_MIN_TRANSFORM = 1
QP_MAX = 63
# QP'Y is derived modulo 64 for 10-bit video, so mb_qp_delta lies in -32 to 31
QP_DELTA_WRAP = 64
THRESHOLD_MAX = (1 << 24) - 1
STEP_MAX = (1 << 16) - 1

# bounds of the analysis sums for 10-bit samples: every Hadamard term but G[0][0] is a sum of eight 4x4 DC terms
# less eight others, each at most 16 * 1023, and the weights of AC1 add up to 13; each 4x4 block adds at most
# 3 * 4092 + 3 * 4092 + 2 * 4092 to AC2
AC1_MAX = 13 * 8 * 16 * 1023
AC2_MAX = 16 * 8 * 4092
ACTIVITY_MAX = AC1_MAX + AC2_MAX

REGISTER_RESET = {
    0x004: 0x0000_0000,
    0x00C: 0x0087_00F0,
    0x010: 0x0000_0028,
    0x014: 0x0000_4000,
    0x018: 0x0000_1000,
    0x01C: 0x0000_0100,
    0x020: 0x0000_0040,
    ADDR_AQ_CTRL: AQ_BASE_RESET,
    **{address: 0 for address in ADDR_AQ_MAP},
    **{address: 0 for address in ADDR_TH_STEP.values()},
}

REVISIONS = ("base", "final")

# 8x8 block of each 4x4 block in coding order
QUADRANT_OF_BLOCK = [b // 4 for b in range(16)]

AC1_WEIGHT = np.array([[max(0, (i + j - 1) >> 1) for j in range(4)] for i in range(4)], dtype=np.int64)


@dataclass
class Settings:
    entropy: int = 0
    lossless_en: int = 0
    width_mb: int = 240
    height_mb: int = 135
    qp: int = 40
    th1: int = 0x4000
    th2: int = 0x1000
    rate_weight: int = 0x100
    mode_weight: int = 0x40
    # final revision only; these reset values give the base behaviour
    aq_base: int = AQ_BASE_RESET
    aq_map: tuple = (0,) * AQ_ENTRIES
    th1_up: int = 0
    th1_down: int = 0
    th2_up: int = 0
    th2_down: int = 0

    def __post_init__(self):
        self.aq_map = tuple(int(v) for v in self.aq_map)
        if len(self.aq_map) != AQ_ENTRIES or not all(AQ_OFFSET_MIN <= v <= AQ_OFFSET_MAX for v in self.aq_map):
            raise ValueError("AQ map needs %d offsets of %d to %d" % (AQ_ENTRIES, AQ_OFFSET_MIN, AQ_OFFSET_MAX))
        if not (0 <= self.aq_base <= 63 and all(0 <= getattr(self, n) <= STEP_MAX for n in ADDR_TH_STEP)):
            raise ValueError("AQ_CTRL.BASE or a threshold step out of range")

    @classmethod
    def from_registers(cls, registers, revision="final"):
        """Settings as the engine reads them from its shadows. The base revision has no registers at 0x040 to
        0x07C, so it keeps the final ones at their reset values, which give the base behaviour."""
        if revision not in REVISIONS:
            raise ValueError("unknown revision %r" % revision)
        ctrl = registers[0x004]
        picture = registers[0x00C]
        width = picture & 0xFF
        height = (picture >> 16) & 0xFF
        final = {}
        if revision == "final":
            final = dict(
                aq_base=registers.get(ADDR_AQ_CTRL, AQ_BASE_RESET) & 0x3F,
                aq_map=decode_aq_map([registers.get(a, 0) for a in ADDR_AQ_MAP]),
                **{name: registers.get(address, 0) & STEP_MAX for name, address in ADDR_TH_STEP.items()},
            )
        return cls(
            entropy=(ctrl >> 1) & 1,
            lossless_en=(ctrl >> 2) & 1,
            width_mb=240 if width == 0 or width > 240 else width,
            height_mb=1 if height == 0 else height,
            qp=max(1, registers[0x010] & 0x3F),
            th1=registers[0x014] & 0xFFFFFF,
            th2=registers[0x018] & 0xFFFFFF,
            rate_weight=registers[0x01C] & 0xFFFF,
            mode_weight=registers[0x020] & 0xFFFF,
            **final,
        )


def aq_held(registers, revision="final"):
    return revision == "final" and bool(registers.get(ADDR_AQ_CTRL, AQ_BASE_RESET) & AQ_HOLD)


# the new shadows after a core reset: cleared, so no plane-macroblock gets an offset
CLEARED_SHADOWS = dict(aq_base=0, aq_map=(0,) * AQ_ENTRIES, th1_up=0, th1_down=0, th2_up=0, th2_down=0)


def signed6(value):
    value &= 0x3F
    return value - 0x40 if value & 0x20 else value


def decode_aq_map(words):
    """Offsets 0 to 15 from AQ_MAP0 to AQ_MAP5: entry 3w + i in bits 8i + 5 to 8i of word w."""
    return tuple(signed6(words[k // 3] >> (8 * (k % 3))) for k in range(AQ_ENTRIES))


def aq_map_words(aq_map):
    words = [0] * len(ADDR_AQ_MAP)
    for k, offset in enumerate(aq_map):
        words[k // 3] |= (offset & 0x3F) << (8 * (k % 3))
    return words


def activity_class(activity):
    """Half-octave class of the activity: 2 floor(log2 A) plus the bit below the leading one, 0 below 2."""
    if activity < 2:
        return 0
    n = activity.bit_length() - 1
    return 2 * n + ((activity >> (n - 1)) & 1)


def aq_index(cls, base):
    return min(AQ_ENTRIES - 1, max(0, cls - base))


def adapted_qp(qp, offset):
    """QP' of the transform option: at least 1, since QP' 0 marks transform bypass, and at most 63."""
    return min(QP_MAX, max(QP_MIN_TRANSFORM, qp + offset))


def lossless_qp_delta(qp):
    """mb_qp_delta of the lossless option, whose QP'Y is 0: -QP' of the register taken into -32 to 31 modulo 64,
    since H.264 derives QP'Y modulo 64 (clause 7.4.5) and its range for 10-bit video is -32 to 31. QP' up to 32
    gives -QP', and QP' above 32 gives 64 - QP'."""
    return -qp if qp <= QP_DELTA_WRAP // 2 else QP_DELTA_WRAP - qp


def adapted_threshold(threshold, delta, up, down):
    """The threshold moved by one step for each step of QP' from the register's, with a step of its own above and
    below it, and saturated to 24 bits."""
    return min(THRESHOLD_MAX, max(0, threshold + delta * (up if delta >= 0 else down)))


@dataclass
class Adaptation:
    activity: int
    aq_class: int
    aq_index: int
    offset: int
    qp: int
    delta: int
    th1: int
    th2: int


def adapt(settings, ac1, ac2):
    """Adaptive quantization of one plane-macroblock (algorithm chapter, Adaptive quantization)."""
    activity = ac1 + ac2
    cls = activity_class(activity)
    index = aq_index(cls, settings.aq_base)
    offset = settings.aq_map[index]
    qp = adapted_qp(settings.qp, offset)
    delta = qp - settings.qp
    return Adaptation(activity, cls, index, offset, qp, delta,
                      adapted_threshold(settings.th1, delta, settings.th1_up, settings.th1_down),
                      adapted_threshold(settings.th2, delta, settings.th2_up, settings.th2_down))


@dataclass
class EdgeInfo:
    size: int
    modes16: list


def neighbour_mode(info, block):
    if info.size == t.SIZE_16X16:
        return 2
    return info.modes16[block]


def most_probable_mode(size, block, own, left, above):
    """ITU-T Rec. H.264, clauses 8.3.1.1 and 8.3.2.1, for one block in coding order."""
    if size == t.SIZE_4X4:
        bx, by = BLOCK_POSITION[block]
        if (bx == 0 and left is None) or (by == 0 and above is None):
            return 2
        mode_a = own[block_index(bx - 1, by)] if bx > 0 else neighbour_mode(left, block_index(3, by))
        mode_b = own[block_index(bx, by - 1)] if by > 0 else neighbour_mode(above, block_index(bx, 3))
        return min(mode_a, mode_b)
    cx, cy = block % 2, block // 2
    if (cx == 0 and left is None) or (cy == 0 and above is None):
        return 2
    mode_a = own[block - 1] if cx > 0 else neighbour_mode(left, (2 * cy + 1) * 4 + 1)
    mode_b = own[block - 2] if cy > 0 else neighbour_mode(above, (2 + cx) * 4 + 2)
    return min(mode_a, mode_b)


def expand_modes(size, block_modes, mode16):
    if size == t.SIZE_4X4:
        return list(block_modes)
    if size == t.SIZE_8X8:
        return [block_modes[QUADRANT_OF_BLOCK[b]] for b in range(16)]
    return [mode16] * 16


def mode_codes(size, block_modes, mode16):
    """Modes in coding order as carried on side beat 1."""
    if size == t.SIZE_4X4:
        return list(block_modes)
    if size == t.SIZE_8X8:
        return list(block_modes) + [0] * 12
    return [mode16] + [0] * 15


@dataclass
class Option:
    size: int
    block_modes: list
    mode16: int
    beats: np.ndarray
    recon: np.ndarray
    qp: int
    qp_delta: int
    distortion: int
    mpms: list = field(default_factory=list)

    def quadrants(self):
        return [bool(np.any(self.beats[4 * q:4 * q + 4])) for q in range(4)]

    def ac_flag(self):
        return bool(np.any(self.beats[:, 1:]))

    def modes(self):
        return mode_codes(self.size, self.block_modes, self.mode16)


def beat_hex(values):
    word = 0
    for p, value in enumerate(values):
        word |= (int(value) & 0xFFFF) << (16 * p)
    return "%064x" % word


def side_words(option, lossless, plane, mb_x, mb_y, first, entropy_mode):
    nonzero_beats = 0
    for k in range(16):
        if np.any(option.beats[k]):
            nonzero_beats |= 1 << k
    count = int(np.count_nonzero(option.beats))
    word0 = (option.qp & 0x3F) | (int(lossless) << 6) | (option.size << 7) | (plane << 9)
    word0 |= (mb_x << 11) | (mb_y << 19) | (int(first) << 27) | (entropy_mode << 28)
    word0 |= (nonzero_beats << 32) | (count << 48)
    word1 = 0
    for k, mode in enumerate(option.modes()):
        word1 |= mode << (4 * k)
    return word0, word1


def dpcm_residual(original, prediction, mode):
    if mode == 0:
        above = np.vstack([prediction[:1, :], original[:-1, :]])
        return original - above
    if mode == 1:
        before = np.hstack([prediction[:, :1], original[:, :-1]])
        return original - before
    return original - prediction


class PlaneState:
    def __init__(self, original, settings):
        self.original = original
        self.recon = np.zeros_like(original)
        self.final = {}
        self.transform_modes = {}
        self.contexts_latest = entropy.initial_contexts(settings.qp)
        self.contexts_lagged = self.contexts_latest


@dataclass
class PlaneResult:
    coef: list
    side: list
    recon: np.ndarray
    lossless: bool
    trace: dict


class PictureEncoder:
    """One picture: every plane-macroblock in input order."""

    def __init__(self, planes, settings, picture_index=0, keep_trace=False):
        self.settings = settings
        self.picture_index = picture_index
        self.keep_trace = keep_trace
        self.planes = [PlaneState(np.asarray(p, dtype=np.int64), settings) for p in planes]

    def run(self):
        results = []
        for mb_y in range(self.settings.height_mb):
            for mb_x in range(self.settings.width_mb):
                for plane in range(3):
                    results.append(self.encode(plane, mb_x, mb_y))
        return results

    # analysis
    def analyse(self, original):
        spectra = [transform.forward4(original[4 * by:4 * by + 4, 4 * bx:4 * bx + 4])
                   for by in range(4) for bx in range(4)]
        dc = np.array([[spectra[4 * by + bx][0, 0] for bx in range(4)] for by in range(4)], dtype=np.int64)
        ac1 = int((np.abs(transform.hadamard(dc)) * AC1_WEIGHT).sum())
        ac2 = int(sum(abs(f[0, 1]) + abs(f[1, 0]) + abs(f[2, 0]) for f in spectra))
        aq = adapt(self.settings, ac1, ac2)
        if ac1 >= aq.th1:
            size = t.SIZE_4X4
        elif ac2 >= aq.th2:
            size = t.SIZE_8X8
        else:
            size = t.SIZE_16X16
        sv = []
        sh = []
        lists4 = []
        for b in range(16):
            f = spectra[t.RASTER_OF_BLOCK[b]]
            vertical = int(abs(f[0, 1]) + abs(f[0, 2]) + abs(f[0, 3]))
            horizontal = int(abs(f[1, 0]) + abs(f[2, 0]) + abs(f[3, 0]))
            sv.append(vertical)
            sh.append(horizontal)
            if vertical >= 2 * horizontal:
                lists4.append(list(t.CANDIDATES_VERTICAL))
            elif horizontal >= 2 * vertical:
                lists4.append(list(t.CANDIDATES_HORIZONTAL))
            else:
                lists4.append(list(t.CANDIDATES_MIXED))
        if size == t.SIZE_4X4:
            lists = lists4
        elif size == t.SIZE_8X8:
            lists = []
            for q in range(4):
                counts = [0] * 9
                for b in range(4 * q, 4 * q + 4):
                    for mode in lists4[b]:
                        counts[mode] += 1
                merged = [n for n in range(9)
                          if n == 2 or (n < 2 and counts[n] > 0) or (n > 2 and counts[n] > 1)]
                lists.append(merged[:4])
        else:
            lists = [list(t.CANDIDATES_16X16)]
        return dict(ac1=ac1, ac2=ac2, aq=aq, size=size, sv=sv, sh=sh, lists4=lists4, lists=lists)

    def block_edges(self, reference, size, block):
        if size == t.SIZE_4X4:
            return reference.block4(*BLOCK_POSITION[block])
        if size == t.SIZE_8X8:
            return reference.block8(block % 2, block // 2)
        return reference.macroblock()

    def predict(self, size, mode, edges):
        top, left, corner, flags = edges
        if size == t.SIZE_4X4:
            return intra.predict4(mode, top, left, corner, flags)
        if size == t.SIZE_8X8:
            return intra.predict8(mode, top, left, corner, flags)[0]
        return intra.predict16(mode, top, left, corner, flags)

    @staticmethod
    def block_slice(size, block):
        if size == t.SIZE_4X4:
            bx, by = BLOCK_POSITION[block]
            return slice(4 * by, 4 * by + 4), slice(4 * bx, 4 * bx + 4)
        if size == t.SIZE_8X8:
            return slice(8 * (block // 2), 8 * (block // 2) + 8), slice(8 * (block % 2), 8 * (block % 2) + 8)
        return slice(0, 16), slice(0, 16)

    def encode(self, plane, mb_x, mb_y):
        s = self.settings
        state = self.planes[plane]
        x0, y0 = 16 * mb_x, 16 * mb_y
        original = state.original[y0:y0 + 16, x0:x0 + 16]
        left_ok = mb_x > 0
        top_ok = mb_y > 0
        left_final = state.final.get((mb_x - 1, mb_y)) if left_ok else None
        left_transform = state.transform_modes.get((mb_x - 1, mb_y)) if left_ok else None
        above_final = state.final.get((mb_x, mb_y - 1)) if top_ok else None

        analysis = self.analyse(original)
        size = analysis["size"]
        block_count = {t.SIZE_4X4: 16, t.SIZE_8X8: 4, t.SIZE_16X16: 1}[size]

        left_original = state.original[y0:y0 + 16, x0 - 1] if left_ok else None
        left_recon = state.recon[y0:y0 + 16, x0 - 1] if left_ok else None
        open_ref = Neighbours.from_picture(original, left_original, state.recon, mb_x, mb_y, s.width_mb)
        loop_ref = Neighbours.from_picture(None, left_recon, state.recon, mb_x, mb_y, s.width_mb)
        lossless_ref = Neighbours.from_picture(original, left_recon, state.recon, mb_x, mb_y, s.width_mb)

        # candidates and open-loop cost
        candidates = []
        open_costs = []
        for block in range(block_count):
            edges = self.block_edges(open_ref, size, block)
            rows, columns = self.block_slice(size, block)
            valid = [m for m in analysis["lists"][block] if intra.mode_available(size, m, edges[3])]
            candidates.append(valid)
            costs = []
            for mode in valid:
                residual = original[rows, columns] - self.predict(size, mode, edges)
                satd = sum(transform.satd(residual[i:i + 4, j:j + 4])
                           for i in range(0, residual.shape[0], 4) for j in range(0, residual.shape[1], 4))
                costs.append((mode, satd))
            open_costs.append(costs)

        open_trace = []
        open_mpm = []
        tmodes = []
        mode16 = 0
        if size == t.SIZE_16X16:
            best = min(range(len(open_costs[0])), key=lambda i: (open_costs[0][i][1], i))
            mode16 = open_costs[0][best][0]
            open_trace.append([[m, c, c] for m, c in open_costs[0]])
        else:
            for block in range(block_count):
                mpm = most_probable_mode(size, block, tmodes, left_transform, above_final)
                open_mpm.append(mpm)
                scored = [(m, c, c + ((s.mode_weight * (1 if m == mpm else 4)) >> 4)) for m, c in open_costs[block]]
                best = min(range(len(scored)), key=lambda i: (scored[i][2], i))
                tmodes.append(scored[best][0])
                open_trace.append([list(x) for x in scored])

        aq = analysis["aq"]
        transform_option = self.transform_option(original, loop_ref, size, tmodes, mode16, aq.qp)
        lossless_option, lossless_sads = self.lossless_option(original, lossless_ref, size, candidates)

        # rates
        for option in (transform_option, lossless_option):
            option.mpms = [most_probable_mode(size, block, option.block_modes, left_final, above_final)
                           for block in range(len(option.block_modes))]
        contexts = state.contexts_lagged
        if s.entropy:
            bins = [entropy.cabac_bins(o) for o in (transform_option, lossless_option)]
            rates = [entropy.cabac_rate(b, contexts) for b in bins]
        else:
            bins = None
            rates = [entropy.cavlc_rate(o) for o in (transform_option, lossless_option)]

        # compare
        cost_transform = transform_option.distortion + ((s.rate_weight * rates[0]) >> 8)
        cost_lossless = lossless_option.distortion + ((s.rate_weight * rates[1]) >> 8)
        lossless = bool(s.lossless_en) and cost_lossless < cost_transform
        chosen = lossless_option if lossless else transform_option

        # commit
        committed = None
        if s.entropy:
            committed = entropy.commit(bins[1 if lossless else 0], state.contexts_latest)
            state.contexts_lagged = state.contexts_latest
            state.contexts_latest = committed

        state.recon[y0:y0 + 16, x0:x0 + 16] = chosen.recon
        state.final[(mb_x, mb_y)] = EdgeInfo(size, expand_modes(size, chosen.block_modes, chosen.mode16))
        state.transform_modes[(mb_x, mb_y)] = EdgeInfo(size, expand_modes(size, tmodes, mode16))

        first = mb_x == 0 and mb_y == 0
        coef = [(beat_hex(chosen.beats[k]), k == 15) for k in range(16)]
        side = list(side_words(chosen, lossless, plane, mb_x, mb_y, first, s.entropy))

        trace = None
        if self.keep_trace:
            trace = dict(
                picture=self.picture_index, plane=plane, mb_x=mb_x, mb_y=mb_y,
                ac1=analysis["ac1"], ac2=analysis["ac2"], activity=aq.activity, aq_class=aq.aq_class,
                aq_index=aq.aq_index, qp_offset=aq.offset, qp=aq.qp, qp_delta=aq.delta, th1=aq.th1, th2=aq.th2,
                size=size,
                sv=analysis["sv"], sh=analysis["sh"], lists4=analysis["lists4"],
                lists=analysis["lists"], cands=candidates,
                open_mpm=open_mpm, open_costs=open_trace,
                tmodes=mode_codes(size, tmodes, mode16),
                lmodes=lossless_option.modes(), lossless_sads=lossless_sads,
                levels_transform=[beat_hex(v) for v in transform_option.beats],
                levels_lossless=[beat_hex(v) for v in lossless_option.beats],
                mpm_transform=transform_option.mpms, mpm_lossless=lossless_option.mpms,
                distortion=transform_option.distortion,
                rate_transform=rates[0], rate_lossless=rates[1],
                j_transform=cost_transform, j_lossless=cost_lossless,
                lossless=lossless,
                right=[int(v) for v in chosen.recon[:, 15]],
                bottom=[int(v) for v in chosen.recon[15, :]],
                ctx_cost=entropy.context_bytes(contexts) if s.entropy else None,
                ctx_commit=entropy.context_bytes(committed) if s.entropy else None,
                side=["%016x" % w for w in side],
            )
        return PlaneResult(coef=coef, side=side, recon=chosen.recon.copy(), lossless=lossless, trace=trace)

    def transform_option(self, original, reference, size, tmodes, mode16, qp):
        """The loop at the plane-macroblock's own QP' (the register's in the base, the adapted one in the final)."""
        beats = np.zeros((16, 16), dtype=np.int64)
        recon = np.zeros((16, 16), dtype=np.int64)
        if size == t.SIZE_4X4:
            for block in range(16):
                bx, by = BLOCK_POSITION[block]
                prediction = intra.predict4(tmodes[block], *reference.block4(bx, by))
                rows, columns = self.block_slice(size, block)
                levels = transform.quantize4(transform.forward4(original[rows, columns] - prediction), qp)
                residual = transform.inverse4(transform.dequantize4(levels, qp))
                recon[rows, columns] = transform.clip_sample(prediction + residual)
                reference.grid[1 + 4 * by:5 + 4 * by, 1 + 4 * bx:5 + 4 * bx] = recon[rows, columns]
                beats[block] = levels.reshape(16)
        elif size == t.SIZE_8X8:
            for block in range(4):
                edges = reference.block8(block % 2, block // 2)
                prediction = intra.predict8(tmodes[block], *edges)[0]
                rows, columns = self.block_slice(size, block)
                levels = transform.quantize8(transform.forward8(original[rows, columns] - prediction), qp)
                residual = transform.inverse8(transform.dequantize8(levels, qp))
                recon[rows, columns] = transform.clip_sample(prediction + residual)
                reference.grid[1 + rows.start:1 + rows.stop, 1 + columns.start:1 + columns.stop] = recon[rows, columns]
                beats[4 * block:4 * block + 4] = levels.reshape(4, 16)
        else:
            prediction = intra.predict16(mode16, *reference.macroblock())
            residual = original - prediction
            spectra = {}
            dc = np.zeros((4, 4), dtype=np.int64)
            for by in range(4):
                for bx in range(4):
                    spectra[(bx, by)] = transform.forward4(residual[4 * by:4 * by + 4, 4 * bx:4 * bx + 4])
                    dc[by, bx] = spectra[(bx, by)][0, 0]
            dc_levels = transform.quantize_dc(transform.hadamard(dc) >> 1, qp)
            dc_scaled = transform.dequantize_dc(dc_levels, qp)
            for block in range(16):
                bx, by = BLOCK_POSITION[block]
                levels = transform.quantize4(spectra[(bx, by)], qp)
                levels[0, 0] = dc_levels[by, bx]
                scaled = transform.dequantize4(levels, qp)
                scaled[0, 0] = dc_scaled[by, bx]
                rows, columns = self.block_slice(t.SIZE_4X4, block)
                recon[rows, columns] = transform.clip_sample(prediction[rows, columns] + transform.inverse4(scaled))
                beats[block] = levels.reshape(16)
        block_modes = [] if size == t.SIZE_16X16 else list(tmodes)
        distortion = int(((original - recon) ** 2).sum())
        return Option(size, block_modes, mode16, beats, recon, qp, qp - self.settings.qp, distortion)

    def lossless_option(self, original, reference, size, candidates):
        beats = np.zeros((16, 16), dtype=np.int64)
        modes = []
        sads = []
        for block in range(len(candidates)):
            edges = self.block_edges(reference, size, block)
            rows, columns = self.block_slice(size, block)
            best = None
            scored = []
            for mode in candidates[block]:
                residual = dpcm_residual(original[rows, columns], self.predict(size, mode, edges), mode)
                sad = int(np.abs(residual).sum())
                scored.append([mode, sad])
                if best is None or sad < best[1]:
                    best = (mode, sad, residual)
            sads.append(scored)
            modes.append(best[0])
            residual = best[2]
            if size == t.SIZE_4X4:
                beats[block] = residual.reshape(16)
            elif size == t.SIZE_8X8:
                beats[4 * block:4 * block + 4] = residual.reshape(4, 16)
            else:
                for k in range(16):
                    r, c = self.block_slice(t.SIZE_4X4, k)
                    beats[k] = residual[r, c].reshape(16)
        mode16 = modes[0] if size == t.SIZE_16X16 else 0
        block_modes = [] if size == t.SIZE_16X16 else modes
        delta = lossless_qp_delta(self.settings.qp)
        return Option(size, block_modes, mode16, beats, original.copy(), 0, delta, 0), sads
