import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from icic_model import (band, block, channel, factor, formats, gram, l_range, reference,  # noqa: E402
                        substitution)

import numpy as np  # noqa: E402
import pytest  # noqa: E402

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


# WINDOWS AND PADDING

@pytest.mark.parametrize("windows", [band.windows, reference.windows], ids=["band", "reference"])
def test_windows_full_width(windows):
    expected = [(0, 0, 239)] + [(224 * w, 16, 239) for w in range(1, 14)] + [(3136, 16, 139)]
    assert windows(3276) == expected


@pytest.mark.parametrize("windows", [band.windows, reference.windows], ids=["band", "reference"])
def test_windows_78_blocks(windows):
    assert windows(936) == [(0, 0, 239), (224, 16, 239), (448, 16, 239), (672, 16, 239), (896, 16, 39)]


@pytest.mark.parametrize("n_tones", [64, 256, 257, 300, 936, 1000, 3276])
def test_windows_deliver_every_tone_once(n_tones):
    delivered = []
    for start, begin, end in band.windows(n_tones):
        delivered += range(start + begin, start + end + 1)
    assert delivered == list(range(n_tones))


def test_last_window_padding():
    start, _, _ = band.windows(3276)[-1]
    assert start + formats.WINDOW - 3276 == 116
    start, _, _ = band.windows(936)[-1]
    assert start + formats.WINDOW - 936 == 216


# PORT AND STORE WORDS

def test_tone_word_round_trip():
    rng = np.random.default_rng(1)
    for _ in range(50):
        tone = [tuple(int(v) for v in rng.integers(-32768, 32768, 2)) for _ in range(2)]
        word = block.pack_tone(tone)
        assert word < 1 << 64
        assert block.unpack_tone(word) == tone
    assert block.pack_tone([(1, -1), (0, 0)]) == 0xFFFF0001


def test_chest_word_round_trip():
    rng = np.random.default_rng(2)
    for _ in range(50):
        h = [tuple(int(v) for v in rng.integers(-2048, 2048, 2)) for _ in range(2)]
        s = [tuple(int(v) for v in rng.integers(-2048, 2048, 2)) for _ in range(2)]
        word = band.pack_chest(h, s)
        assert word < 1 << 96
        assert band.unpack_chest(word) == (h, s)
    assert band.pack_chest([(0, 0), (0, 0)], [(0, 0), (0, 1)]) == 1 << 84


def test_llr_word_round_trip():
    values = [-32, -31, -1, 0, 1, 5, 30, 31]
    word = block.pack_llr(values)
    assert word < 1 << 48
    assert block.unpack_llr(word) == values
    assert block.pack_llr([1] + [0] * 7) == 1
    assert block.pack_llr([0] * 7 + [-1]) == 0x3F << 42


@pytest.mark.parametrize("q", [1, 2])
def test_column_word_round_trip(q):
    rng = np.random.default_rng(3 + q)
    for _ in range(20):
        h = [tuple(int(v) for v in rng.integers(-2048, 2048, 2)) for _ in range(2)]
        s = [tuple(int(v) for v in rng.integers(-2048, 2048, 2)) for _ in range(2)]
        taps = band.band_column(h, s, q)
        word = band.pack_column(taps, q)
        fmt = formats.band(q)
        assert word < 1 << (2 * formats.ANTENNAS * fmt["TAPS"] * fmt["TAP_W"])
        assert gram.unpack_column(word, q) == taps


@pytest.mark.parametrize("q", [1, 2])
def test_store_word_round_trip(q):
    tones = 8
    rng = np.random.default_rng(5 + q)
    chest = [([tuple(int(v) for v in rng.integers(-900, 900, 2)) for _ in range(2)],
              [tuple(int(v) for v in rng.integers(-300, 300, 2)) for _ in range(2)]) for _ in range(tones)]
    columns = [band.band_column(h, s, q) for h, s in chest]
    received = [[tuple(int(v) for v in rng.integers(-3000, 3000, 2)) for _ in range(2)] for _ in range(tones)]
    rows = gram.gram_sweep(q, columns, received, [(0, 0, 0)] * tones, False, False, 256)
    for entry in factor.factor_sweep(q, rows):
        word = factor.pack_store(entry, q)
        fmt = formats.band(q)
        assert word < 1 << (formats.RM_W + formats.RE_W + 2 * fmt["Z_W"] + 2 * fmt["P"] * fmt["L_W"])
        assert factor.unpack_store(word, q) == entry


# FORMATS AT Q = 2

def test_q1_formats_unchanged(monkeypatch):
    released = {"Q": 1, "P": 2, "TAPS": 3, "TAP_W": 20, "TAP_FRAC": 18, "L_W": 18, "L_FRAC": 15, "Z_W": 17,
                "Z_FRAC": 12}
    assert formats.band(1) == released
    monkeypatch.setattr(formats, "Q2_Z_W", 13)
    monkeypatch.setattr(formats, "Q2_L_FRAC", 4)
    assert formats.band(1) == released


def test_q2_formats_fill_the_words():
    fmt = formats.band(2)
    assert (fmt["Z_W"], fmt["Z_FRAC"], fmt["L_W"], fmt["L_FRAC"]) == (17, 12, 9, 6)
    assert formats.RM_W + formats.RE_W + 2 * fmt["Z_W"] + 2 * fmt["P"] * fmt["L_W"] == 128
    assert 2 * formats.ANTENNAS * fmt["TAPS"] * fmt["TAP_W"] == 240


def test_q2_study_settings(monkeypatch):
    monkeypatch.setattr(formats, "Q2_Z_W", 13)
    assert (formats.band(2)["L_W"], formats.band(2)["L_FRAC"]) == (10, 7)
    monkeypatch.setattr(formats, "Q2_Z_W", 17)
    monkeypatch.setattr(formats, "Q2_L_FRAC", 5)
    assert (formats.band(2)["L_W"], formats.band(2)["L_FRAC"], formats.band(2)["Z_FRAC"]) == (9, 5, 12)


# L PAST ITS FIELD

def fading_rows(q, coupling):
    """A weak pivot of 0.002 and a next row coupled to it by `coupling`, so L = coupling / 0.002."""
    p = 2 * q
    scale = 1 << formats.A_FRAC
    weak = {"a_diag": round(0.002 * scale), "a_off": [(0, 0)] * p, "b": (0, 0)}
    strong = {"a_diag": scale, "a_off": [(round(coupling * scale), 0)] + [(0, 0)] * (p - 1), "b": (scale, 0)}
    return [weak, strong]


@pytest.mark.parametrize("q", [1, 2])
def test_l_clip_counted(q):
    fmt = formats.band(q)
    rail = (1 << (fmt["L_W"] - 1)) - 1
    engine = factor.FactorEngine(q)
    factor.reset_tally()
    rows = fading_rows(q, 0.04)
    engine.row(rows[0], first=True)
    entry = engine.row(rows[1])
    assert entry["L"][0] == (rail, 0)
    assert engine.events["L"] == 1
    assert (factor.tally["L_clipped"], factor.tally["L_rail"]) == (1, 1)
    assert factor.tally["L_largest"] == pytest.approx(20.0, rel=0.01)

    factor.reset_tally()
    factor.factor_sweep(q, fading_rows(q, 0.004))
    assert (factor.tally["L_clipped"], factor.tally["L_rail"]) == (0, 0)
    assert factor.tally["L_largest"] == pytest.approx(2.0, rel=0.01)


def test_l_rail_without_clip():
    # An exact L on the rail code is stored as it is, yet reads as clipped to the substitution unit.
    rail = (1 << (formats.band(2)["L_W"] - 1)) - 1
    for code in range(520, 560):
        factor.reset_tally()
        entries = factor.factor_sweep(2, fading_rows(2, code / float(1 << formats.A_FRAC)))
        if entries[1]["L"][0][0] == rail and not factor.tally["L_clipped"]:
            break
    else:
        pytest.fail("no coupling gives L on the rail without a clip")
    assert factor.tally["L_rail"] == 1
    assert factor.tally["L_largest"] == rail / float(1 << formats.band(2)["L_FRAC"])


@pytest.mark.parametrize("q", [1, 2])
def test_l_formats(q, monkeypatch):
    fmt = formats.band(q)
    noise = channel.noise_register(channel.noise_for_snr(32.0))
    blank = [(0, 0, 0)] * 2
    results = {}
    for name in ("saturate", "unbounded", "erase"):
        monkeypatch.setattr(formats, "L_FORMAT", name)
        entries = factor.factor_sweep(q, fading_rows(q, 0.04))
        results[name] = (entries[1]["L"][0], substitution.substitution_sweep(q, entries, blank, False, noise))
    assert results["unbounded"][0][0] == pytest.approx(20.0 * (1 << fmt["L_FRAC"]), rel=0.01)
    assert results["saturate"][0] == results["erase"][0]
    assert results["saturate"][1][0][1] > 0 and results["erase"][1][0][1] == 0
    assert results["saturate"][1][1] == results["erase"][1][1]


@pytest.fixture(scope="module")
def fade_symbol():
    rng = np.random.default_rng(31)
    noise_var = channel.noise_for_snr(32.0)
    symbol = channel.make_fade_symbol(rng, channel.Channel(rng), 0, 600, 3, noise_var)
    settings = {"tones": 600, "modulation": 3, "noise": channel.noise_register(noise_var), "var_floor": 4,
                "llr_scale": 32}
    return symbol, settings


def test_fade_symbol(fade_symbol):
    symbol, _ = fade_symbol
    assert symbol["faded"] == [112, 336, 560]
    for tone in symbol["faded"]:
        assert symbol["chest"][tone][0] == [(0, 0)] * 2
        assert symbol["chest"][tone + 1][0] == [(1 << formats.CH_FRAC, 0)] * 2
        slope = complex(*symbol["chest"][tone][1][0]) / (1 << formats.CH_FRAC)
        assert abs(slope) / (2 * np.pi) == pytest.approx(0.02, abs=0.001)


@pytest.mark.parametrize("q", [1, 2])
def test_fade_symbol_clips_l(fade_symbol, q):
    symbol, settings = fade_symbol
    fmt = formats.band(q)
    largest = ((1 << (fmt["L_W"] - 1)) - 1) / float(1 << fmt["L_FRAC"])
    factor.reset_tally()
    block.detect_llrs(symbol["tones"], symbol["chest"], settings, q)
    whole = dict(factor.tally)
    assert whole["L_largest"] > 2 * largest
    assert whole["L_clipped"] >= len(symbol["faded"])

    second, tally, _ = l_range.detect_formats(symbol["tones"], symbol["chest"], settings, q)
    assert (tally["L_clipped"], tally["L_largest"]) == (whole["L_clipped"], whole["L_largest"])
    assert tally["erased"] >= len(symbol["faded"])
    assert (second["saturate"] != second["unbounded"]).any()


def test_plain_symbol_l_within_format():
    rng = np.random.default_rng(32)
    noise_var = channel.noise_for_snr(32.0)
    symbol = channel.make_symbol(rng, channel.Channel(rng), 0, 600, 3, noise_var)
    settings = {"tones": 600, "modulation": 3, "noise": channel.noise_register(noise_var), "var_floor": 4,
                "llr_scale": 32}
    second, tally, _ = l_range.detect_formats(symbol["tones"], symbol["chest"], settings, 2)
    assert tally["L_rail"] == tally["L_clipped"] == tally["erased"] == 0
    assert 0.0 < tally["L_largest"] < 1.0
    assert (second["saturate"] == second["unbounded"]).all()


def test_case_symbols_read_back():
    symbols = l_range.case_symbols("mismatch")
    assert [settings["tones"] for _, _, settings in symbols] == [936]
    tones, chest, settings = symbols[0]
    expected = [block.unpack_llr(int(token, 16) & ((1 << 48) - 1))
                for token in (CASES / "mismatch" / "llr.hex").read_text().split()]
    assert block.detect_symbol(tones, chest, settings, 1) == expected


# QAM MAPPING (3GPP TS 38.211, clause 5.1)

def test_qam_mapping_points():
    assert channel.qam_map([[0, 1]], 0)[0] == pytest.approx((1 - 1j) / np.sqrt(2))
    assert channel.qam_map([[0, 0, 0, 0]], 1)[0] == pytest.approx((1 + 1j) / np.sqrt(10))
    assert channel.qam_map([[1, 1, 1, 0]], 1)[0] == pytest.approx((-3 - 1j) / np.sqrt(10))
    assert channel.qam_map([[1, 0, 1, 0, 1, 0]], 2)[0] == pytest.approx((-7 + 3j) / np.sqrt(42))
    assert channel.qam_map([[0, 0, 0, 0, 0, 0, 0, 0]], 3)[0] == pytest.approx((5 + 5j) / np.sqrt(170))
    assert channel.qam_map([[0, 1, 0, 1, 1, 0, 0, 1]], 3)[0] == pytest.approx((3 - 9j) / np.sqrt(170))


def test_channel_repeatable():
    def draw(seed):
        rng = np.random.default_rng(seed)
        link = channel.Channel(rng)
        return channel.make_symbol(rng, link, 1, 300, 2, 1e-3)

    first, again, other = draw(9), draw(9), draw(10)
    assert first["tones"] == again["tones"] and first["chest"] == again["chest"]
    assert first["tones"] != other["tones"]


# FLOAT SOFT SYMBOLS

def test_float_soft_symbol():
    bits = np.array([[0, 1, 1, 0], [1, 1, 0, 0]])
    sure = 40.0 * (1 - 2 * bits)
    mean, var = reference.soft_symbol(sure, 1, 1)
    assert mean == pytest.approx(channel.qam_map(bits, 1), abs=1e-9)
    assert var == pytest.approx([1 / 256] * 2)

    mean, var = reference.soft_symbol(np.zeros((1, 4)), 1, 1)
    assert mean == pytest.approx([0.0]) and var == pytest.approx([1.0])

    # One I bit known, the rest unknown
    mean, var = reference.soft_symbol(np.array([[40.0, 0.0, 0.0, 0.0]]), 1, 1)
    assert mean[0] == pytest.approx(2 / np.sqrt(10))
    assert var[0] == pytest.approx(1.0 - 0.4)


# NOISELESS DETECTION

def noiseless_symbol(n_tones, modulation):
    rng = np.random.default_rng(11)
    link = channel.Channel(rng)
    symbol = channel.make_symbol(rng, link, 0, n_tones, modulation, 0.0)
    settings = {"tones": n_tones, "modulation": modulation, "noise": 0, "var_floor": 4, "llr_scale": 32}
    return symbol, settings


@pytest.mark.parametrize("q", [1, 2])
def test_noiseless_float(q):
    symbol, settings = noiseless_symbol(300, 1)
    y, h, s = reference.port_values(symbol["tones"], symbol["chest"])
    first, second = reference.detect(y, h, s, settings, q)
    assert reference.errors(first, symbol["bits"]) == 0
    assert reference.errors(second, symbol["bits"]) == 0


@pytest.mark.parametrize("q", [1, 2])
def test_noiseless_fixed(q):
    symbol, settings = noiseless_symbol(300, 1)
    first, second = block.detect_llrs(symbol["tones"], symbol["chest"], settings, q)
    bits = symbol["bits"]
    assert reference.errors(np.array(first)[:, :4], bits) == 0
    assert reference.errors(np.array(second)[:, :4], bits) == 0
    assert all(value == 0 for llrs in second for value in llrs[4:])
    ports = block.detect_symbol(symbol["tones"], symbol["chest"], settings, q)
    assert reference.errors(np.array(ports)[:, :4], bits) == 0


# PASS 2 WHERE THE BANDED MODEL HOLDS

@pytest.fixture(scope="module")
def band_symbol():
    rng = np.random.default_rng(21)
    symbol = channel.make_band_symbol(rng, 1000, 1, 0.02)
    settings = {"tones": 1000, "modulation": 1, "noise": channel.noise_register(0.02), "var_floor": 1, "llr_scale": 32}
    return symbol, settings


def test_pass_2_gain_float(band_symbol):
    symbol, settings = band_symbol
    y, h, s = reference.port_values(symbol["tones"], symbol["chest"])
    first, second = reference.detect(y, h, s, settings, 1)
    assert reference.errors(second, symbol["bits"]) < 0.85 * reference.errors(first, symbol["bits"])


def test_pass_2_gain_fixed(band_symbol):
    symbol, settings = band_symbol
    first, second = block.detect_llrs(symbol["tones"], symbol["chest"], settings, 1)
    bits = symbol["bits"]
    assert reference.errors(np.array(second)[:, :4], bits) < 0.85 * reference.errors(np.array(first)[:, :4], bits)


# STREAM FRAMING

SMALL = {"tones": 64, "modulation": 0, "noise": 0x100, "var_floor": 4, "llr_scale": 32}


@pytest.fixture
def recorder(monkeypatch):
    """Replace the detector by one that records what each symbol carried."""
    seen = []

    def detect(tones, chest, settings, q=formats.Q):
        seen.append((tones, chest, settings))
        return [[0] * 8 for _ in tones]

    monkeypatch.setattr(block, "detect_symbol", detect)
    return seen


def tone_beats(number, count, base, first=True):
    return [(int(first and k == 0), number, block.pack_tone([(base + k, 1), (2, 3)])) for k in range(count)]


def chest_beats(number, count, base, first=True):
    return [(int(first and k == 0), number, band.pack_chest([(base + k, 1), (2, 3)], [(4, 5), (6, 7)]))
            for k in range(count)]


def tone_values(count, base):
    return [[(base + k, 1), (2, 3)] for k in range(count)]


def chest_values(count, base):
    return [([(base + k, 1), (2, 3)], [(4, 5), (6, 7)]) for k in range(count)]


ZERO_TONE = [(0, 0), (0, 0)]
ZERO_CHEST = ([(0, 0), (0, 0)], [(0, 0), (0, 0)])


def test_framing_plain(recorder):
    west = tone_beats(3, 64, 0) + tone_beats(4, 64, 100)
    north = chest_beats(3, 64, 0) + chest_beats(4, 64, 100)
    result = block.stream_model(west, north, [SMALL, SMALL])
    assert result["errors"] == set()
    assert [(record["number"], record["first_beat"], record["beats"]) for record in result["symbols"]] == [
        (3, 0, 64), (4, 64, 64)]
    assert [beat[0] for beat in result["beats"]] == ([0] * 63 + [1]) * 2
    assert [beat[1] for beat in result["beats"]] == [3] * 64 + [4] * 64
    assert recorder[1][0] == tone_values(64, 100)
    assert recorder[1][1] == chest_values(64, 100)


def test_framing_tone_short(recorder):
    west = tone_beats(2, 40, 0) + tone_beats(3, 64, 100)
    north = chest_beats(2, 64, 0) + chest_beats(3, 64, 100)
    result = block.stream_model(west, north, [SMALL, SMALL])
    assert result["errors"] == {"TONE_SHORT"}
    assert recorder[0][0] == tone_values(40, 0) + [ZERO_TONE] * 24
    assert recorder[0][1] == chest_values(64, 0)
    assert recorder[1][0] == tone_values(64, 100)
    assert len(result["beats"]) == 128


def test_framing_chest_long(recorder):
    west = tone_beats(4, 64, 0) + tone_beats(5, 64, 100)
    north = chest_beats(4, 64, 0) + chest_beats(4, 5, 500, first=False) + chest_beats(5, 64, 100)
    result = block.stream_model(west, north, [SMALL, SMALL])
    assert result["errors"] == {"CHEST_LONG"}
    assert recorder[0][1] == chest_values(64, 0)
    assert recorder[1][1] == chest_values(64, 100)
    assert len(result["beats"]) == 128


def test_framing_chest_short(recorder):
    west = tone_beats(6, 64, 0)
    north = chest_beats(6, 10, 0) + chest_beats(7, 64, 100)
    result = block.stream_model(west, north, [SMALL])
    assert result["errors"] == {"CHEST_SHORT"}
    assert recorder[0][1] == chest_values(10, 0) + [ZERO_CHEST] * 54


def test_framing_mismatch(recorder):
    west = tone_beats(7, 64, 0) + tone_beats(8, 64, 100)
    north = chest_beats(8, 64, 100)
    result = block.stream_model(west, north, [SMALL])
    assert result["errors"] == {"SYMBOL_SKIP"}
    assert [record["number"] for record in result["symbols"]] == [8]
    assert recorder[0][0] == tone_values(64, 100)
    assert [beat[1] for beat in result["beats"]] == [8] * 64


def test_framing_order_wraps(recorder):
    # 0 is ahead of 13, so the north stream at 13 is the one that skips.
    west = tone_beats(0, 64, 0)
    north = chest_beats(13, 64, 300) + chest_beats(0, 64, 0)
    result = block.stream_model(west, north, [SMALL])
    assert result["errors"] == {"SYMBOL_SKIP"}
    assert [record["number"] for record in result["symbols"]] == [0]
    assert recorder[0][1] == chest_values(64, 0)


def test_framing_order_negative(recorder):
    # 13 is behind 0 by the sign of the 4-bit difference, so the west stream skips.
    west = tone_beats(13, 64, 300) + tone_beats(0, 64, 0)
    north = chest_beats(0, 64, 0)
    result = block.stream_model(west, north, [SMALL])
    assert result["errors"] == {"SYMBOL_SKIP"}
    assert recorder[0][0] == tone_values(64, 0)


def test_framing_discards_to_first(recorder):
    west = tone_beats(1, 30, 900, first=False) + tone_beats(1, 64, 0)
    north = chest_beats(1, 64, 0)
    result = block.stream_model(west, north, [SMALL])
    assert result["errors"] == set()
    assert recorder[0][0] == tone_values(64, 0)


def test_framing_count_from_snapshot(recorder):
    wide = dict(SMALL, tones=100)
    west = tone_beats(0, 100, 0) + tone_beats(1, 64, 100)
    north = chest_beats(0, 100, 0) + chest_beats(1, 64, 100)
    result = block.stream_model(west, north, [wide, dict(SMALL, tones=10)])
    assert result["errors"] == set()
    assert [record["beats"] for record in result["symbols"]] == [100, 64]


# COMMITTED CASES

HEX_DIGITS = {"tones.hex": 18, "chest.hex": 26, "llr.hex": 14}


@pytest.mark.parametrize("case", ["workload", "small", "widths", "config", "tone_short", "chest_long", "mismatch",
                                  "strong"])
def test_case_files_consistent(case):
    folder = CASES / case
    counts = [int(line, 16) for line in (folder / "counts.hex").read_text().split()]
    symbols = [int(line, 16) for line in (folder / "symbols.hex").read_text().split()]
    files = {name: (folder / name).read_text().split() for name in HEX_DIGITS}
    assert len(counts) == 4 and len(symbols) == 8 * counts[0]
    assert [len(files["tones.hex"]), len(files["chest.hex"]), len(files["llr.hex"])] == counts[1:]
    for name, digits in HEX_DIGITS.items():
        assert all(len(token) == digits for token in files[name])

    llr = [int(token, 16) for token in files["llr.hex"]]
    position = 0
    for index in range(counts[0]):
        record = symbols[8 * index:8 * index + 8]
        number, first_beat, beats = record[5:8]
        assert first_beat == position and beats == max(record[0], 64)
        block_beats = llr[first_beat:first_beat + beats]
        assert [word >> 52 for word in block_beats] == [0] * (beats - 1) + [1]
        assert all((word >> 48) & 15 == number for word in block_beats)
        position += beats
    assert position == counts[3]


# ECO 1 CASES

ECO1_FOLDERS = sorted(path.parent.name for path in CASES.glob("*_eco1/llr.hex"))


def test_eco1_folders_present():
    assert ECO1_FOLDERS == ["widths_eco1", "workload_eco1"]
    assert not any((CASES / folder / name).exists() for folder in ECO1_FOLDERS
                   for name in ("counts.hex", "symbols.hex", "tones.hex", "chest.hex"))


@pytest.mark.parametrize("folder", ECO1_FOLDERS)
def test_eco1_llr_framed_as_locked(folder):
    locked = (CASES / folder[:-len("_eco1")] / "llr.hex").read_text().split()
    eco1 = (CASES / folder / "llr.hex").read_text().split()
    assert len(eco1) == len(locked)
    assert all(len(token) == HEX_DIGITS["llr.hex"] for token in eco1)
    assert [int(token, 16) >> 48 for token in eco1] == [int(token, 16) >> 48 for token in locked]
    assert eco1 != locked


def test_strong_case_needs_eco1():
    import gen_cases

    saved = formats.RHO_FORMAT
    _, _, _, release = gen_cases.build("strong", gen_cases.RELEASE)
    _, _, _, eco1 = gen_cases.build("strong")
    assert formats.RHO_FORMAT == saved
    clipped = gen_cases.release_clipped(release)
    assert len(clipped) == len(release["beats"]) == len(eco1["beats"])
    assert sum(clipped) > len(clipped) // 2
    assert all(max(pair) < substitution.QUOTIENT_MAX << formats.RHO_EXP_SHIFT for pair in eco1["precision"])
    assert any(max(pair) > substitution.QUOTIENT_MAX for pair in eco1["precision"])
    differ = [index for index, (a, b) in enumerate(zip(release["beats"], eco1["beats"])) if a != b]
    assert len(differ) > len(clipped) // 2
    for index in differ:
        assert release["beats"][index][:2] == eco1["beats"][index][:2]
        if not clipped[index]:
            old = block.unpack_llr(release["beats"][index][2])
            new = block.unpack_llr(eco1["beats"][index][2])
            assert max(abs(a - b) for a, b in zip(old, new)) <= 1


def test_cases_match_generator():
    generator = Path(__file__).resolve().parent / "gen_cases.py"
    result = subprocess.run([sys.executable, str(generator), "--check"], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr


# LARGEST RHO_E

def test_rho_limit_needs_p_of_3():
    import rho_search

    code = 1 << formats.VC_W
    prior = code << (substitution.S_FRAC - formats.VC_W)
    for variance, hit in ((5, False), (4, False), (3, True), (1, True), (0, True)):
        assert rho_search.limit_hit((prior - variance) << substitution.RHO_SHIFT, variance * code) == hit


@pytest.mark.parametrize("noise, smallest, hit", [(16, 4, False), (14, 3, True)])
def test_rho_probe_at_noise_floor(monkeypatch, noise, smallest, hit):
    import rho_search

    monkeypatch.setattr(formats, "RHO_FORMAT", "eco1")
    monkeypatch.setattr(formats, "NOISE_MIN", noise)
    symbols = dict(rho_search.directed_symbols(noise))
    probe = rho_search.Probe()
    probe.install()
    try:
        probe.run(symbols["zero slopes, 64 tones (padded edge), VAR_FLOOR 1"], 1)
    finally:
        probe.remove()
    assert substitution.divide_rho is probe.plain["divide_rho"]
    assert probe.tally.steps == 2 * formats.WINDOW
    assert probe.tally.smallest == smallest
    assert (probe.tally.hits > 0) == hit


def test_rho_search_repeats_and_fails_below_floor(capsys):
    import rho_search

    small = ["--q", "1", "--random", "4", "--climbs", "4", "--chain", "2", "--no-directed"]
    outputs = []
    for workers in ("1", "2"):
        assert rho_search.main(small + ["--workers", workers]) == 0
        outputs.append(capsys.readouterr().out)
    assert outputs[0] == outputs[1]
    assert "smallest p 4 units" in outputs[0] and "no limit hit" in outputs[0]

    assert rho_search.main(small + ["--workers", "2", "--noise-floor", "14"]) == 1
    assert "LIMIT REACHED" in capsys.readouterr().out
