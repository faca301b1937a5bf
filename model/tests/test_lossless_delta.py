"""The lossless option's mb_qp_delta from release 1.3: -QP' of the register taken into -32 to 31 modulo 64, since
H.264 derives QP'Y modulo 64 (clause 7.4.5), costed as se(v) in CAVLC and by the bypass bins of its mapped value in
CABAC (algorithm chapter, Bit estimate). Releases up to 1.2 cost -QP'."""

import dataclasses

import numpy as np
import pytest

from model import engine, entropy, make_cases, streams
from model import tables as t
from model.engine import AQ_ENTRIES, Settings

# worked by hand: register QP, the QP' it is used as, the wrapped delta d, the se(v) codeNum of d (clause 9.1.1,
# Table 9-3: 2d - 1 for d > 0, -2d otherwise) and the ue(v) codeword of that codeNum (clause 9.1: as many zeros as
# the bits of codeNum + 1 after its leading one, then codeNum + 1 in binary)
BY_HAND = [
    (0, 1, -1, 2, "011"),
    (1, 1, -1, 2, "011"),
    (31, 31, -31, 62, "00000111111"),
    (32, 32, -32, 64, "0000001000001"),
    (33, 33, 31, 61, "00000111110"),
    (40, 40, 24, 47, "00000110000"),
    (63, 63, 1, 1, "010"),
]

# release 1.2's delta -QP' at the QP's above 32 that the wrap changes, worked the same way
BY_HAND_RELEASE_1_2 = {
    33: (-33, 66, "0000001000011"),
    40: (-40, 80, "0000001010001"),
    63: (-63, 126, "0000001111111"),
}


def release_1_2_delta(qp):
    """The lossless option's mb_qp_delta as releases up to 1.2 cost it, a copy local to the tests."""
    return -qp


def se_code_num(d):
    return 2 * d - 1 if d > 0 else -2 * d


def ue_decode(codeword):
    """codeNum of a ue(v) codeword, read as a decoder reads it: leading zeros, a one, then as many bits."""
    zeros = codeword.index("1")
    assert len(codeword) == 2 * zeros + 1
    return int(codeword[zeros:], 2) - 1


def bypass_bins(m):
    """Bins after bin 0 of a mapped value m in the project's CABAC estimate: the 0th-order Exp-Golomb length of m,
    counted from the bits of m + 1 (its leading one, the bits after it, and as many prefix zeros)."""
    after_leading_one = len(format(m + 1, "b")) - 1
    return after_leading_one + 1 + after_leading_one


def test_the_worked_codes_are_consistent():
    for register, qp, d, code_num, codeword in BY_HAND:
        assert qp == max(1, register)
        assert -32 <= d <= 31 and (d + qp) % 64 == 0
        assert se_code_num(d) == code_num and ue_decode(codeword) == code_num
    for qp, (d, code_num, codeword) in BY_HAND_RELEASE_1_2.items():
        assert d == -qp and se_code_num(d) == code_num and ue_decode(codeword) == code_num


def context_states(text):
    data = bytes.fromhex(text)
    return [(b & 0x3F, (b >> 6) & 1) for b in data]


def lossless_options(monkeypatch, revision, entropy_mode, register):
    """The lossless options of a one-macroblock picture as the engine builds them, with their traces."""
    recorded = []
    build = engine.PictureEncoder.lossless_option

    def recording(self, *args):
        option, sads = build(self, *args)
        recorded.append(option)
        return option, sads

    monkeypatch.setattr(engine.PictureEncoder, "lossless_option", recording)
    planes = make_cases.noise(1, 1, np.random.default_rng(90 + register))
    final = revision == "final"
    # the final revision codes the transform option at an adapted QP', which leaves the lossless option's delta
    settings = Settings(width_mb=1, height_mb=1, qp=register, entropy=entropy_mode, lossless_en=1,
                        aq_map=(2,) * AQ_ENTRIES if final else (0,) * AQ_ENTRIES)
    out = streams.simulate(streams.picture_beats(planes, 1, 1), streams.picture_writes(0, settings, final=final),
                           keep_trace=True, revision=revision)
    assert len(recorded) == len(out.traces) == 3
    return recorded, out.traces


@pytest.mark.parametrize("register, qp, d, code_num, codeword", BY_HAND)
@pytest.mark.parametrize("entropy_mode", [0, 1], ids=["CAVLC", "CABAC"])
@pytest.mark.parametrize("revision", ["base", "final"])
def test_lossless_delta_is_costed_as_worked_by_hand(monkeypatch, revision, entropy_mode, register, qp, d, code_num,
                                                    codeword):
    options, traces = lossless_options(monkeypatch, revision, entropy_mode, register)
    for option, trace in zip(options, traces):
        assert option.qp == 0 and option.qp_delta == d
        if revision == "final":
            assert trace["qp"] == min(63, qp + 2) and trace["qp_delta"] == trace["qp"] - qp
        if entropy_mode == 0:
            assert trace["rate_lossless"] == entropy.cavlc_rate(option)
            # the same option with a delta of 0, whose ue(v) codeword is "1", differs in the delta's code alone
            rest = entropy.cavlc_rate(dataclasses.replace(option, qp_delta=0)) - 16 * len("1")
            assert trace["rate_lossless"] - rest == 16 * len(codeword)
        else:
            bins = entropy.cabac_bins(option)
            assert trace["rate_lossless"] == entropy.cabac_rate(bins, context_states(trace["ctx_cost"]))
            places = [i for i, (context, _) in enumerate(bins) if context == t.CTX_QP_DELTA]
            assert len(places) == 1
            bin0, after = bins[places[0]], bins[places[0] + 1]
            assert bin0 == (t.CTX_QP_DELTA, 1)
            # the mapped value of d is its se(v) codeNum (Table 9-3)
            assert after == (entropy.BYPASS, bypass_bins(code_num))
            assert after[1] == len(codeword)


def case_streams(name, revision, old_rule=False, monkeypatch=None):
    folder = make_cases.CASES_DIR / name
    beats, writes = streams.read_hex(folder / "input.hex"), streams.read_hex(folder / "regs.hex")
    if old_rule:
        with monkeypatch.context() as patch:
            patch.setattr(engine, "lossless_qp_delta", release_1_2_delta)
            return streams.simulate(beats, writes, True, revision)
    return streams.simulate(beats, writes, True, revision)


@pytest.mark.parametrize("entropy_mode", [0, 1], ids=["CAVLC", "CABAC"])
@pytest.mark.parametrize("revision", ["base", "final"])
def test_the_wrap_turns_plane_macroblocks_to_lossless(monkeypatch, revision, entropy_mode):
    """meco_wrap's targets at QP' 33, 40 and 63 take the lossless option under the wrapped delta and the transform
    option under release 1.2's -QP', and the pictures at QP' 32 come out the same under both."""
    folder = make_cases.CASES_DIR / "meco_wrap"
    new = case_streams("meco_wrap", revision)
    old = case_streams("meco_wrap", revision, old_rule=True, monkeypatch=monkeypatch)
    assert new.coef == streams.read_hex(folder / "coef.hex") and new.side == streams.read_hex(folder / "side.hex")
    turned = set()
    for number, record in enumerate(new.pictures):
        s = record.settings
        if s.entropy != entropy_mode:
            continue
        pairs = [(a, b) for a, b in zip(old.traces, new.traces) if a["picture"] == number]
        for then, now in pairs:
            assert not (then["lossless"] and not now["lossless"])
            same_option = all(then[k] == now[k] for k in ("levels_lossless", "lmodes", "mpm_lossless", "ctx_cost"))
            if same_option:
                # the same lossless option costed under both rules differs by the delta's codes alone
                old_bits = len(BY_HAND_RELEASE_1_2[s.qp][2]) if s.qp in BY_HAND_RELEASE_1_2 else None
                new_bits = next((len(w) for _, q, _, _, w in BY_HAND if q == s.qp), None)
                if s.qp <= 32:
                    assert then["rate_lossless"] == now["rate_lossless"]
                elif old_bits is not None and new_bits is not None:
                    assert then["rate_lossless"] - now["rate_lossless"] == 16 * (old_bits - new_bits)
            if now["lossless"] and not then["lossless"]:
                turned.add(s.qp)
                assert now["j_lossless"] < now["j_transform"] <= then["j_lossless"]
        if s.qp <= 32:
            first = sum(3 * p.settings.width_mb * p.settings.height_mb for p in new.pictures[:number])
            count = 3 * s.width_mb * s.height_mb
            assert new.side[2 * first:2 * (first + count)] == old.side[2 * first:2 * (first + count)]
            assert new.coef[16 * first:16 * (first + count)] == old.coef[16 * first:16 * (first + count)]
    assert turned == {33, 40, 63}


def ue_codeword(code_num):
    """The ue(v) codeword of a codeNum, built bit by bit: the bits of codeNum + 1 after a prefix of as many zeros
    as it has bits after its leading one."""
    value = format(code_num + 1, "b")
    return "0" * (len(value) - 1) + value


@pytest.mark.parametrize("register", range(64))
@pytest.mark.parametrize("entropy_mode", [0, 1], ids=["CAVLC", "CABAC"])
@pytest.mark.parametrize("revision", ["base", "final"])
def test_every_qp_costs_the_code_of_its_wrapped_delta(monkeypatch, revision, entropy_mode, register):
    """Every register QP, so that every class of the count above QP' 32 (11, 9, 7, 5 and 3 bits) is reached."""
    qp = max(1, register)
    d = next(d for d in range(-32, 32) if (d + qp) % 64 == 0)
    codeword = ue_codeword(2 * d - 1 if d > 0 else -2 * d)
    options, traces = lossless_options(monkeypatch, revision, entropy_mode, register)
    for option, trace in zip(options, traces):
        assert option.qp_delta == d
        if entropy_mode == 0:
            rest = entropy.cavlc_rate(dataclasses.replace(option, qp_delta=0)) - 16 * len("1")
            assert trace["rate_lossless"] - rest == 16 * len(codeword)
        else:
            bins = entropy.cabac_bins(option)
            place = next(i for i, (context, _) in enumerate(bins) if context == t.CTX_QP_DELTA)
            assert bins[place] == (t.CTX_QP_DELTA, 1) and bins[place + 1] == (entropy.BYPASS, len(codeword))
