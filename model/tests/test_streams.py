import numpy as np
import pytest

from model import __main__ as cli
from model import decoder, entropy, make_cases, streams
from model.engine import Settings


def encode(planes, width, height, **settings):
    chosen = Settings(width_mb=width, height_mb=height, **settings)
    beats = streams.picture_beats(planes, width, height)
    return streams.simulate(beats, streams.picture_writes(0, chosen))


def random_planes(width, height, seed, amplitude=200):
    rng = np.random.default_rng(seed)
    return make_cases.noise(width, height, rng, 512, amplitude)


SETTINGS = [
    dict(qp=28, th1=0, th2=0),
    dict(qp=30, th1=1 << 23, th2=0, entropy=1),
    dict(qp=36, th1=1 << 23, th2=1 << 23, lossless_en=1),
    dict(qp=20, th1=3000, th2=800, entropy=1, lossless_en=1, rate_weight=0x30),
    dict(qp=63, th1=0, th2=0, entropy=1),
]


@pytest.mark.parametrize("settings", SETTINGS)
def test_decoder_rebuilds_the_engine_reconstruction(settings):
    out = encode(random_planes(3, 2, 11), 3, 2, **settings)
    assert decoder.check_streams(out.coef, out.side, out.pictures) == []


def test_edges_and_gradients_decode():
    rng = np.random.default_rng(5)
    for content in (make_cases.edges, make_cases.gradients, make_cases.texture):
        out = encode(content(3, 2, rng), 3, 2, qp=32, entropy=1, lossless_en=1)
        assert decoder.check_streams(out.coef, out.side, out.pictures) == []


@pytest.mark.parametrize("thresholds", [(0, 0), (1 << 23, 0), (1 << 23, 1 << 23)])
def test_lossless_equals_original(thresholds):
    planes = random_planes(2, 2, 12, 100)
    out = encode(planes, 2, 2, qp=40, th1=thresholds[0], th2=thresholds[1], lossless_en=1, rate_weight=0)
    record = out.pictures[0]
    assert all(result.lossless for result in record.results)
    for plane in range(3):
        assert np.array_equal(record.recon[plane], record.original[plane])
    assert decoder.check_streams(out.coef, out.side, out.pictures) == []


def test_corrupted_coefficient_is_caught():
    out = encode(random_planes(2, 2, 13), 2, 2, qp=30, th1=0, th2=0)
    assert decoder.check_streams(out.coef, out.side, out.pictures) == []
    corrupted = list(out.coef)
    corrupted[20] ^= 1 << 16
    errors = decoder.check_streams(corrupted, out.side, out.pictures)
    assert errors and "differ" in " ".join(errors)


def test_corrupted_mode_is_caught():
    out = encode(random_planes(2, 2, 14), 2, 2, qp=30, th1=0, th2=0)
    corrupted = list(out.side)
    corrupted[7] ^= 0x2
    assert decoder.check_streams(out.coef, corrupted, out.pictures)


@pytest.mark.parametrize("entropy_mode", [0, 1])
def test_qp_register_zero_is_used_as_one(entropy_mode):
    planes = make_cases.mixed(3, 2, np.random.default_rng(21))
    zero = streams.simulate(streams.picture_beats(planes, 3, 2),
                            streams.picture_writes(0, Settings(width_mb=3, height_mb=2, qp=0, entropy=entropy_mode,
                                                               lossless_en=1)), keep_trace=True)
    one = encode(planes, 3, 2, qp=1, entropy=entropy_mode, lossless_en=1)
    assert zero.pictures[0].settings.qp == 1
    assert zero.coef == one.coef and zero.side == one.side
    headers = zero.side[0::2]
    lossless = [(word >> 6) & 1 for word in headers]
    assert 0 < sum(lossless) < len(headers)
    assert [word & 0x3F for word in headers] == [0 if flag else 1 for flag in lossless]
    if entropy_mode:
        # SliceQPY = QP' - 12 clips to 0, as it would for QP' 0
        assert entropy.initial_contexts(1) == entropy.initial_contexts(12)
        assert zero.traces[0]["ctx_cost"] == entropy.context_bytes(entropy.initial_contexts(1))
    assert decoder.check_streams(zero.coef, zero.side, zero.pictures) == []


def test_input_beats_round_trip():
    planes = random_planes(2, 1, 15)
    beats = streams.picture_beats(planes, 2, 1)
    assert len(beats) == 2 * 96
    assert beats[0] >> 128 == 2 and beats[95] >> 128 == 1 and beats[96] >> 128 == 0
    again = streams.unpack_picture(beats, 2, 1)
    for plane, copy in zip(planes, again):
        assert np.array_equal(plane, copy)


def test_register_settings_apply_per_picture():
    first = Settings(width_mb=1, height_mb=1, qp=20)
    second = Settings(width_mb=2, height_mb=1, qp=40, entropy=1)
    planes = random_planes(2, 1, 16)
    beats = streams.picture_beats([p[:, :16] for p in planes], 1, 1) + streams.picture_beats(planes, 2, 1)
    writes = streams.picture_writes(0, first) + streams.picture_writes(1, second)
    out = streams.simulate(beats, writes)
    assert [p.settings.qp for p in out.pictures] == [20, 40]
    assert len(out.side) == 2 * 9
    assert (out.side[6] >> 27) & 3 == 3
    assert decoder.check_streams(out.coef, out.side, out.pictures) == []


def test_cli_check_fails_on_a_corrupted_case(tmp_path, capsys):
    case = dict(name="small", width=2, height=1, note="test",
                pictures=[make_cases.picture("noise", 3, entropy=1, lossless_en=1, qp=30)])
    folder = tmp_path / "small"
    make_cases.write_case(case, folder)
    assert cli.main(["run", str(folder)]) == 0
    lines = (folder / "coef.hex").read_text().splitlines()
    lines[3] = lines[3][:-1] + ("0" if lines[3][-1] != "0" else "1")
    (folder / "coef.hex").write_text("\n".join(lines) + "\n")
    assert cli.main(["run", str(folder)]) == 1
    assert "FAILED" in capsys.readouterr().out
