"""Adaptive quantization of the final revision (algorithm chapter, Adaptive quantization)."""

import dataclasses

import numpy as np
import pytest

from model import decoder, engine, make_cases, streams
from model.engine import (ACTIVITY_MAX, ADDR_AQ_CTRL, ADDR_AQ_MAP, AQ_BASE_RESET, AQ_ENTRIES, AQ_HOLD, FINAL_ADDRESSES,
                          FINAL_FIELDS, REGISTER_RESET, THRESHOLD_MAX, PictureEncoder, Settings, activity_class, adapt,
                          adapted_qp, adapted_threshold, aq_index)

RAMP = tuple(range(-7, 9))


def run(planes, width, height, final=True, revision="final", keep_trace=True, **settings):
    chosen = Settings(width_mb=width, height_mb=height, **settings)
    beats = streams.picture_beats(planes, width, height)
    return streams.simulate(beats, streams.picture_writes(0, chosen, final=final), keep_trace, revision)


def headers(out):
    return [dict(qp=w & 0x3F, lossless=(w >> 6) & 1, plane=(w >> 9) & 3) for w in out.side[0::2]]


def planes_of(*kinds, width=3, height=2, seed=30):
    """One plane of each content function, so each plane has an activity of its own."""
    rng = np.random.default_rng(seed)
    return [make_cases.CONTENT[kind](width, height, rng)[plane] for plane, kind in enumerate(kinds)]


# activity and its class

def test_activity_class_at_both_ends():
    assert activity_class(0) == 0
    assert activity_class(1) == 0
    assert activity_class(2) == 2
    assert ACTIVITY_MAX == 2_226_048 and ACTIVITY_MAX < 1 << 22
    assert activity_class(ACTIVITY_MAX) == 42
    assert activity_class((1 << 22) - 1) == 43


@pytest.mark.parametrize("n", range(1, 22))
def test_activity_class_steps_at_half_octaves(n):
    assert activity_class(1 << n) == 2 * n
    assert activity_class(3 << (n - 1)) - activity_class((3 << (n - 1)) - 1) == 1
    assert activity_class((1 << (n + 1)) - 1) == 2 * n + 1


def test_analysis_sums_stay_within_their_bounds():
    rng = np.random.default_rng(3)
    encoder = PictureEncoder([np.zeros((16, 16), dtype=np.int64)], Settings(width_mb=1, height_mb=1))
    yy, xx = np.mgrid[0:16, 0:16]
    blocks = [1023 * (((xx >> s) + (yy >> s)) % 2) for s in range(4)]
    blocks += [1023 * ((xx >> 3) % 2), 1023 * ((yy >> 2) % 2), 1023 * (xx % 4 < 2) * (yy % 4 < 2)]
    blocks += [1023 * rng.integers(0, 2, (16, 16)) for _ in range(50)]
    for block in blocks:
        result = encoder.analyse(np.asarray(block, dtype=np.int64))
        assert result["ac1"] <= engine.AC1_MAX and result["ac2"] <= engine.AC2_MAX
        assert result["aq"].activity == result["ac1"] + result["ac2"] <= ACTIVITY_MAX


# the map

def test_map_index_at_both_ends_and_at_a_step():
    assert aq_index(0, AQ_BASE_RESET) == 0
    assert aq_index(AQ_BASE_RESET, AQ_BASE_RESET) == 0
    assert aq_index(AQ_BASE_RESET + 1, AQ_BASE_RESET) == 1
    assert aq_index(AQ_BASE_RESET + 15, AQ_BASE_RESET) == 15
    assert aq_index(42, AQ_BASE_RESET) == 15
    assert aq_index(42, 0) == 15 and aq_index(0, 0) == 0 and aq_index(42, 63) == 0


def test_map_offsets_at_both_ends_and_at_a_step():
    settings = Settings(qp=30, aq_base=20, aq_map=RAMP)
    assert adapt(settings, 0, 0).offset == RAMP[0]
    assert adapt(settings, engine.AC1_MAX, engine.AC2_MAX).offset == RAMP[15]
    # class 2n + 1 begins at 3 * 2^(n - 1): classes 25 and 26 are entries 5 and 6
    below = adapt(settings, (3 << 11) - 1, 0)
    above = adapt(settings, 3 << 11, 0)
    assert (below.aq_class, below.aq_index, below.offset, below.qp) == (24, 4, RAMP[4], 30 + RAMP[4])
    assert (above.aq_class, above.aq_index, above.offset, above.qp) == (25, 5, RAMP[5], 30 + RAMP[5])
    # the sum counts: AC2 alone carries the activity over the same step
    assert adapt(settings, (3 << 11) - 2, 2).aq_index == 5


def test_map_registers_round_trip_with_signs():
    registers = dict(REGISTER_RESET)
    chosen = Settings(aq_base=7, aq_map=(-32, 31, -1, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, -9, -31), th1_up=0xFFFF,
                      th1_down=2, th2_up=1, th2_down=0x8000)
    for word in streams.picture_writes(0, chosen, final=True):
        registers[(word >> 32) & 0xFFFF] = word & 0xFFFFFFFF
    read = Settings.from_registers(registers)
    assert read == chosen
    assert (read.aq_base, read.aq_map, read.th1_up, read.th1_down, read.th2_up, read.th2_down) == (
        7, chosen.aq_map, 0xFFFF, 2, 1, 0x8000)
    # no register of the final revision holds a bit above 23
    assert all(registers[a] < 1 << 24 for a in FINAL_ADDRESSES)
    assert registers[0x058] == (-31) & 0x3F


def test_settings_refuse_offsets_out_of_range():
    with pytest.raises(ValueError):
        Settings(aq_map=(32,) + (0,) * 15)
    with pytest.raises(ValueError):
        Settings(aq_map=(0,) * 15)


# clamps of QP'

def test_qp_clamps_at_1_and_63():
    assert adapted_qp(60, 8) == 63 and adapted_qp(63, 31) == 63
    assert adapted_qp(5, -8) == 1 and adapted_qp(1, -32) == 1
    assert adapted_qp(33, -32) == 1 and adapted_qp(32, 31) == 63
    top = adapt(Settings(qp=60, aq_map=(8,) * AQ_ENTRIES), 100, 100)
    bottom = adapt(Settings(qp=5, aq_map=(-8,) * AQ_ENTRIES), 100, 100)
    assert (top.qp, top.delta) == (63, 3)
    assert (bottom.qp, bottom.delta) == (1, -4)


@pytest.mark.parametrize("qp, offset, expected", [(60, 8, 63), (5, -8, 1), (0, -5, 1)])
@pytest.mark.parametrize("entropy_mode", [0, 1])
def test_streams_carry_the_clamped_qp(qp, offset, expected, entropy_mode):
    planes = make_cases.mixed(3, 2, np.random.default_rng(22))
    out = run(planes, 3, 2, qp=qp, entropy=entropy_mode, lossless_en=1, rate_weight=0x100,
              aq_map=(offset,) * AQ_ENTRIES)
    register = max(1, qp)
    found = headers(out)
    assert {h["qp"] for h in found if not h["lossless"]} == {expected}
    assert all(h["qp"] == 0 for h in found if h["lossless"])
    assert all(t["qp_delta"] == expected - register for t in out.traces)
    assert decoder.check_streams(out.coef, out.side, out.pictures) == []


def test_mb_qp_delta_is_costed_against_the_register():
    """One plane-macroblock at QP' 35, once from the register and once as 30 + 5: the same levels, and rates that
    differ by the mb_qp_delta codes alone (CAVLC: d = +5 costs 7 bits against 1; the lossless option's d, -QP' of
    the register taken into -32 to 31, is +29 at 35 and -30 at 30, 11 bits each)."""
    planes = planes_of("noise", "texture", "edges", width=1, height=1, seed=32)
    plain = run(planes, 1, 1, final=False, qp=35, lossless_en=1)
    shifted = run(planes, 1, 1, qp=30, lossless_en=1, aq_map=(5,) * AQ_ENTRIES)
    for a, b in zip(plain.traces, shifted.traces):
        assert (a["qp"], a["qp_delta"], b["qp"], b["qp_delta"]) == (35, 0, 35, 5)
        assert a["levels_transform"] == b["levels_transform"] and a["distortion"] == b["distortion"]
        assert b["rate_transform"] - a["rate_transform"] == 16 * (7 - 1)
        assert a["rate_lossless"] - b["rate_lossless"] == 16 * (11 - 11)


# thresholds

def test_thresholds_follow_the_adapted_qp_and_saturate():
    assert adapted_threshold(0x4000, 3, 1000, 7) == 0x4000 + 3000
    assert adapted_threshold(0x4000, -3, 7, 1000) == 0x4000 - 3000
    assert adapted_threshold(0x4000, 0, 0xFFFF, 0xFFFF) == 0x4000
    assert adapted_threshold(0x4000, -32, 0, 0xFFFF) == 0
    assert adapted_threshold(THRESHOLD_MAX - 5, 31, 0xFFFF, 0) == THRESHOLD_MAX
    assert adapted_threshold(0x1234, 7, 0, 0xFFFF) == 0x1234
    settings = Settings(qp=62, th1=1000, th2=500, th1_up=100, th2_up=10, th1_down=1, th2_down=1,
                        aq_map=(4,) * AQ_ENTRIES)
    result = adapt(settings, 0, 0)
    # the clamp at 63 leaves a difference of 1, and the thresholds move by it, not by the map's 4
    assert (result.qp, result.delta, result.th1, result.th2) == (63, 1, 1100, 510)
    below = adapt(dataclasses.replace(settings, aq_map=(-4,) * AQ_ENTRIES), 0, 0)
    assert (below.qp, below.delta, below.th1, below.th2) == (58, -4, 996, 496)


def test_block_size_uses_the_adapted_thresholds():
    planes = planes_of("noise", "noise", "noise", width=1, height=1, seed=31)
    base = run(planes, 1, 1, final=False, qp=30)
    ac1 = base.traces[0]["ac1"]
    # TH1 at AC1 gives 4x4; an offset of +1 with a step of 1 raises it by one, and the size falls to 8x8 or 16x16
    at = run(planes, 1, 1, qp=30, th1=ac1, th2=0)
    above = run(planes, 1, 1, qp=30, th1=ac1, th2=0, th1_up=1, aq_map=(1,) * AQ_ENTRIES)
    below = run(planes, 1, 1, qp=30, th1=ac1 + 1, th2=0, th1_down=1, aq_map=(-1,) * AQ_ENTRIES)
    assert at.traces[0]["size"] == 0
    assert above.traces[0]["th1"] == ac1 + 1 and above.traces[0]["size"] == 1
    assert below.traces[0]["th1"] == ac1 and below.traces[0]["size"] == 0


# the second quantizer scale path

def test_interleaved_plane_macroblocks_at_different_qps():
    """Planes of three activities get three QP's, so the two plane-macroblocks that the loop interleaves always
    differ. Each plane must come out as a picture coded at its own QP' alone would."""
    planes = planes_of("flat", "gradients", "noise")
    offsets = (-4,) * 3 + (3,) * 6 + (7,) * 7
    out = run(planes, 3, 2, qp=30, th1=0x4000, th2=0x1000, aq_map=offsets)
    qps = [h["qp"] for h in headers(out)]
    assert qps[:3] == [26, 33, 37] and qps == qps[:3] * 6
    assert all(a != b for a, b in zip(qps, qps[1:]))
    for plane, qp in enumerate((26, 33, 37)):
        alone = run(planes, 3, 2, final=False, qp=qp, th1=0x4000, th2=0x1000)
        for k in range(16):
            assert out.coef[16 * plane + k::48] == alone.coef[16 * plane + k::48]
        for k in range(2):
            assert out.side[2 * plane + k::6] == alone.side[2 * plane + k::6]
    assert decoder.check_streams(out.coef, out.side, out.pictures) == []


# register writes and the revisions

def test_a_register_write_takes_effect_at_the_next_picture():
    planes = make_cases.mixed(3, 2, np.random.default_rng(24))
    plain = Settings(width_mb=3, height_mb=2, qp=30, entropy=1, lossless_en=1)
    adapted = dataclasses.replace(plain, aq_base=22, aq_map=RAMP, th1_up=300, th1_down=250, th2_up=80,
                                  th2_down=60)
    beats = streams.picture_beats(planes, 3, 2)
    writes = streams.picture_writes(0, plain) + streams.picture_writes(1, adapted, final=True)
    out = streams.simulate(beats + beats, writes)
    alone = [streams.simulate(beats, streams.picture_writes(0, s, final=True)) for s in (plain, adapted)]
    half = len(out.side) // 2
    assert out.side[:half] == alone[0].side and out.coef[:len(out.coef) // 2] == alone[0].coef
    assert out.side[half:] == alone[1].side and out.coef[len(out.coef) // 2:] == alone[1].coef
    assert out.side[:half] != out.side[half:]
    assert [p.settings.aq_map for p in out.pictures] == [(0,) * AQ_ENTRIES, RAMP]


def final_set(settings):
    return {name: getattr(settings, name) for name in FINAL_FIELDS}


def with_hold(words):
    """A picture's writes as software makes them under HOLD: AQ_CTRL with HOLD first, then the rest."""
    control = [w | AQ_HOLD for w in words if (w >> 32) & 0xFFFF == ADDR_AQ_CTRL]
    return control + [w for w in words if (w >> 32) & 0xFFFF != ADDR_AQ_CTRL]


def test_a_picture_started_under_hold_keeps_the_old_set():
    planes = make_cases.mixed(3, 2, np.random.default_rng(27))
    beats = streams.picture_beats(planes, 3, 2)
    first = Settings(width_mb=3, height_mb=2, qp=30, lossless_en=1, aq_base=20, aq_map=RAMP, th1_up=300,
                     th1_down=250, th2_up=80, th2_down=60)
    second = dataclasses.replace(first, qp=36, entropy=1, aq_base=16, aq_map=tuple(make_cases.STEEP), th1_up=900,
                                 th1_down=700, th2_up=200, th2_down=160)
    release = streams.picture_writes(2, second)
    release.insert(-1, streams.register_word(2, ADDR_AQ_CTRL, second.aq_base))
    writes = (streams.picture_writes(0, first, final=True) + with_hold(streams.picture_writes(1, second, final=True))
              + release)
    out = streams.simulate(beats * 3, writes)
    # picture 1 takes its own QP and entropy mode but the set of picture 0; the cleared HOLD brings the new set
    seen = [p.settings for p in out.pictures]
    assert [p.held for p in out.pictures] == [False, True, False]
    assert seen[1] == dataclasses.replace(second, **final_set(first))
    assert seen[2] == second
    third = len(out.side) // 3
    for number, expected in enumerate(seen):
        alone = streams.simulate(beats, streams.picture_writes(0, expected, final=True))
        assert out.side[number * third:(number + 1) * third] == alone.side
        assert out.coef[16 * number * third // 2:16 * (number + 1) * third // 2] == alone.coef
    assert out.side[third:2 * third] != out.side[2 * third:]


def test_hold_changes_nothing_but_the_set_a_picture_sees():
    """HOLD left set for a picture whose set equals the shadows' gives the streams of a picture without it, and a
    HOLD set before the first picture keeps the cleared shadows, which give no offset."""
    planes = make_cases.mixed(3, 2, np.random.default_rng(28))
    beats = streams.picture_beats(planes, 3, 2)
    chosen = Settings(width_mb=3, height_mb=2, qp=30, entropy=1, lossless_en=1, aq_map=RAMP, th1_up=300)
    plain = streams.simulate(beats * 2, streams.picture_writes(0, chosen, final=True)
                             + streams.picture_writes(1, chosen, final=True))
    held = streams.simulate(beats * 2, streams.picture_writes(0, chosen, final=True)
                            + with_hold(streams.picture_writes(1, chosen, final=True)))
    assert held.side == plain.side and held.coef == plain.coef
    assert [p.held for p in held.pictures] == [False, True]
    first_held = streams.simulate(beats, with_hold(streams.picture_writes(0, chosen, final=True)))
    base = streams.simulate(beats, streams.picture_writes(0, chosen), revision="base")
    assert first_held.side == base.side and first_held.coef == base.coef
    assert first_held.pictures[0].settings.aq_map == (0,) * AQ_ENTRIES


def test_a_register_reset_between_pictures_leaves_the_reset_values():
    """After the register reset mark a picture sees the reset values of every register it does not write again."""
    planes = make_cases.mixed(3, 2, np.random.default_rng(29))
    beats = streams.picture_beats(planes, 3, 2)
    first = Settings(width_mb=3, height_mb=2, qp=30, lossless_en=1, aq_base=18, aq_map=RAMP, th1_up=300,
                     th1_down=250, th2_up=80, th2_down=60)
    second = Settings(width_mb=3, height_mb=2, qp=32, entropy=1, aq_map=(-4, 3, 5) + (0,) * 13)
    after = streams.picture_writes(1, second)
    after.insert(0, streams.register_word(1, ADDR_AQ_MAP[0], make_cases.engine.aq_map_words(second.aq_map)[0]))
    after.insert(0, streams.register_word(1, streams.AXIL_RESET, 0))
    out = streams.simulate(beats * 2, streams.picture_writes(0, first, final=True) + after)
    assert out.pictures[1].settings == second
    alone = streams.simulate(beats, streams.picture_writes(0, second, final=True))
    assert out.side[len(out.side) // 2:] == alone.side
    kept = streams.simulate(beats * 2, streams.picture_writes(0, first, final=True) + after[1:])
    assert kept.pictures[1].settings != second and kept.side[len(out.side) // 2:] != alone.side


def test_reset_values_give_the_base():
    assert Settings.from_registers(REGISTER_RESET) == Settings.from_registers(REGISTER_RESET, "base")
    defaults = Settings()
    read = Settings.from_registers(REGISTER_RESET)
    assert all(getattr(read, name) == getattr(defaults, name) for name in make_cases.FINAL_FIELDS)
    planes = make_cases.mixed(3, 2, np.random.default_rng(25))
    for entropy_mode in (0, 1):
        chosen = dict(qp=28, entropy=entropy_mode, lossless_en=1, th1=0x3000, th2=0x800)
        base = run(planes, 3, 2, final=False, revision="base", **chosen)
        final = run(planes, 3, 2, **chosen)
        assert final.coef == base.coef and final.side == base.side
        # a zero map keeps the base whatever the class base and the steps
        neutral = run(planes, 3, 2, aq_base=3, th1_up=0xFFFF, th1_down=5, th2_up=777, th2_down=0xFFFF, **chosen)
        assert neutral.coef == base.coef and neutral.side == base.side


@pytest.mark.parametrize("name", ["flat", "two_pictures", "qp_zero"])
def test_committed_base_cases_with_reset_writes(name):
    """The base cases' streams again, with every register of the final revision written at its reset value."""
    folder = make_cases.CASES_DIR / name
    beats = streams.read_hex(folder / "input.hex")
    writes = streams.read_hex(folder / "regs.hex")
    pictures = sorted({w >> 48 for w in writes})
    extra = [streams.register_word(p, address, REGISTER_RESET[address]) for p in pictures for address in
             FINAL_ADDRESSES]
    out = streams.simulate(beats, extra + writes)
    assert out.coef == streams.read_hex(folder / "coef.hex")
    assert out.side == streams.read_hex(folder / "side.hex")


def test_the_base_revision_ignores_the_new_registers():
    planes = make_cases.mixed(3, 2, np.random.default_rng(26))
    chosen = dict(qp=30, entropy=1, lossless_en=1, aq_map=RAMP, th1_up=200, th1_down=150)
    ignored = run(planes, 3, 2, revision="base", **chosen)
    base = run(planes, 3, 2, final=False, **chosen)
    final = run(planes, 3, 2, **chosen)
    assert ignored.side == base.side and ignored.coef == base.coef
    assert final.side != base.side


def test_final_cases_are_marked_and_base_cases_write_no_final_register():
    for case in make_cases.CASES:
        folder = make_cases.CASES_DIR / case["name"]
        writes = streams.read_hex(folder / "regs.hex")
        addresses = {(w >> 32) & 0xFFFF for w in writes}
        readme = (folder / "README").read_text()
        assert readme.startswith("Generated by model/make_cases.py, do not edit.")
        if case["name"].startswith("final_"):
            assert make_cases.is_final(case) and set(FINAL_ADDRESSES) <= addresses
            assert "Final revision only" in readme
        else:
            assert not make_cases.is_final(case) and not addresses & set(FINAL_ADDRESSES)


def test_final_neutral_case_gives_the_streams_of_two_pictures():
    final = make_cases.CASES_DIR / "final_neutral"
    base = make_cases.CASES_DIR / "two_pictures"
    assert streams.read_hex(final / "coef.hex") == streams.read_hex(base / "coef.hex")
    assert streams.read_hex(final / "side.hex") == streams.read_hex(base / "side.hex")
    assert streams.read_hex(final / "input.hex") == streams.read_hex(base / "input.hex")


def test_final_map_case_repeats_its_first_picture():
    folder = make_cases.CASES_DIR / "final_map"
    coef = streams.read_hex(folder / "coef.hex")
    side = streams.read_hex(folder / "side.hex")
    third = len(side) // 3
    assert side[:third] == side[2 * third:] and coef[:16 * third // 2] == coef[2 * 16 * third // 2:]
    assert side[:third] != side[third:2 * third]
    # every transform-coded header of the first picture carries a QP' of its own, and both map ends are used
    out = streams.simulate(streams.read_hex(folder / "input.hex"), streams.read_hex(folder / "regs.hex"), True)
    used = {t["aq_index"] for t in out.traces}
    assert {0, 15} <= used
    assert len({t["qp"] for t in out.traces if t["picture"] == 0}) > 3


def test_final_knife_case_sits_on_the_steps():
    folder = make_cases.CASES_DIR / "final_knife"
    beats, writes = streams.read_hex(folder / "input.hex"), streams.read_hex(folder / "regs.hex")
    final = streams.simulate(beats, writes, True)
    base = streams.simulate(beats, writes, True, "base")
    middle = {(t["picture"], t["plane"]): t for t in final.traces if t["mb_x"] == 1}
    expected = {(0, 0): (12288, 27), (0, 1): (12287, 26), (0, 2): (8191, 25),
                (1, 0): (8192, 26), (1, 1): (16383, 27), (1, 2): (16384, 28)}
    for key, (activity, cls) in expected.items():
        assert (middle[key]["activity"], middle[key]["aq_class"]) == (activity, cls)
    # plane 0's target: adapted thresholds at AC1 and AC2, or one above them
    assert [middle[(p, 0)]["size"] for p in (2, 3, 4)] == [0, 1, 2]
    assert middle[(2, 0)]["th1"] == middle[(2, 0)]["ac1"] and middle[(3, 0)]["th2"] == middle[(3, 0)]["ac2"]
    # thresholds that were not adapted would give 4x4 in all three
    assert [t["size"] for t in base.traces if t["mb_x"] == 1 and t["plane"] == 0][2:5] == [0, 0, 0]
    # plane 2's target is 3 steps down, with other steps than up
    assert middle[(5, 2)]["qp_delta"] == -3
    assert [middle[(p, 2)]["size"] for p in (5, 6)] == [0, 1]
    assert middle[(5, 2)]["th1"] == middle[(5, 2)]["ac1"] and middle[(6, 2)]["th2"] <= middle[(6, 2)]["ac2"]
    up_instead = engine.adapted_threshold(middle[(6, 2)]["th1"] + 3 * 70, -3, 100, 100)
    assert up_instead < middle[(6, 2)]["ac1"]


def test_final_rate_knife_targets_carry_a_qp_difference():
    folder = make_cases.CASES_DIR / "final_rate_knife"
    out = streams.simulate(streams.read_hex(folder / "input.hex"), streams.read_hex(folder / "regs.hex"), True)
    targets = [t for t in out.traces if (t["mb_x"], t["mb_y"]) == (2, 0)]
    assert [t["qp_delta"] for t in targets] == [3] * 6 + [-2] * 6
    assert [t["j_lossless"] - t["j_transform"] for t in targets] == [0] * 3 + [-1] * 3 + [0] * 3 + [-1] * 3
    assert [t["lossless"] for t in targets] == [False] * 3 + [True] * 3 + [False] * 3 + [True] * 3


def test_final_hold_case_keeps_the_set_under_hold():
    folder = make_cases.CASES_DIR / "final_hold"
    out = streams.simulate(streams.read_hex(folder / "input.hex"), streams.read_hex(folder / "regs.hex"), True)
    first, held, released = (p.settings for p in out.pictures)
    assert [p.held for p in out.pictures] == [False, True, False]
    assert final_set(held) == final_set(first) and final_set(released) != final_set(first)
    assert (held.qp, held.entropy) == (released.qp, released.entropy) != (first.qp, first.entropy)
    third = len(out.side) // 3
    assert out.side[third:2 * third] != out.side[2 * third:]


def test_final_resets_case_needs_the_register_reset():
    folder = make_cases.CASES_DIR / "final_resets"
    beats, writes = streams.read_hex(folder / "input.hex"), streams.read_hex(folder / "regs.hex")
    out = streams.simulate(beats, writes, True)
    after = out.pictures[1].settings
    assert (after.aq_base, after.aq_map, after.th1_up, after.th2_down) == (
        AQ_BASE_RESET, tuple(make_cases.AFTER_RESET), 0, 0)
    assert {t["aq_index"] for t in out.traces if t["picture"] == 1} & {0, 2}
    # without the register reset the map of picture 0 would reach picture 1
    kept = streams.simulate(beats, [w for w in writes if (w >> 32) & 0xFFFF != streams.AXIL_RESET])
    side = [len(p.results) * 2 for p in out.pictures]
    assert kept.side[side[0]:side[0] + side[1]] != out.side[side[0]:side[0] + side[1]]
    # picture 2: every two plane-macroblocks that follow each other differ in QP', so the loop's slots do too
    qps = [t["qp"] for t in out.traces if t["picture"] == 2]
    assert all(a != b for a, b in zip(qps, qps[1:]))
