import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
GENERATOR = ROOT / "model" / "gen_cases.py"
BENCH_SOURCES = [ROOT / "tb" / "scilly_icic_tb.sv", ROOT / "eco" / "eco1" / "tb.patch", ROOT / "q2" / "tb.patch"]
JOBS = "4"

sys.path.insert(0, str(ROOT / "model"))
import gen_cases  # noqa: E402


def tokens(path):
    return [line.strip() for line in path.read_text().splitlines() if line.strip()]


def framing_errors(cases, name):
    """Ways in which NAME_q2/llr.hex does not fit the case's own files."""
    q2 = cases / (name + gen_cases.Q2_SUFFIX) / "llr.hex"
    if not q2.exists():
        return [f"{q2.relative_to(cases)} missing"]
    errors = []
    count = int(tokens(cases / name / "counts.hex")[3], 16)
    words = tokens(q2)
    own = tokens(cases / name / "llr.hex")
    if len(words) != count:
        errors.append(f"{len(words)} tokens, counts.hex says {count}")
    for index, (word, reference) in enumerate(zip(words, own)):
        if len(word) != 14 or int(word, 16) >> 53:
            errors.append(f"token {index} malformed: {word}")
        elif int(word, 16) >> 48 != int(reference, 16) >> 48:
            errors.append(f"token {index}: llr_last or llr_symbol differs from {name}/llr.hex")
    return errors


def bench_cases():
    """Cases that the derivative's bench loads: the locked bench's and those its patches add.

    load_case(names[c]) takes the list of the last names assignment above it.
    """
    loaded = set()
    for path in BENCH_SOURCES:
        listed = []
        for line in path.read_text().splitlines():
            if path.suffix == ".patch" and not line.startswith("+"):
                continue
            assignment = re.search(r"names = '\{(.*)\}", line)
            if assignment:
                listed = re.findall(r'"(\w+)"', assignment.group(1))
            loaded.update(re.findall(r'load_case\("(\w+)"\)', line))
            if "load_case(names[" in line:
                loaded.update(listed)
    return sorted(loaded)


def check(cases_dir, *names):
    command = [sys.executable, str(GENERATOR), "--check", "--jobs", JOBS, "--cases-dir", str(cases_dir), *names]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


# BENCH CASES AND RUNS

def test_every_loaded_case_has_q2_llrs():
    loaded = bench_cases()
    assert set(loaded) == set(gen_cases.CASE_LIST)
    for name in loaded:
        assert framing_errors(CASES, name) == [], name


def test_deep_fade_run_listed():
    plusargs = json.loads((ROOT / "q2" / "design.json").read_text())["bench"]["plusargs"]
    assert "+test=deep_fade" in plusargs
    assert len(plusargs) <= 12


# FILES AGAINST A FRESH RUN

def test_committed_files_match_fresh_run():
    result = check(CASES)
    assert result.returncode == 0, result.stdout + result.stderr
    assert f"{len(gen_cases.CASE_LIST)} Q = 2 LLR files match" in result.stdout


def test_deep_fade_clips_l():
    _, _, _, expected = gen_cases.build("deep_fade", gen_cases.ECO1, gen_cases.Q2)
    fields = gen_cases.formats.band(gen_cases.Q2)
    limit = 1 << (fields["L_W"] - 1 - fields["L_FRAC"])
    assert expected["factor"]["L_clipped"] > 0
    assert expected["factor"]["L_largest"] > 2 * limit


def far_gaps(name):
    """(window, pass, sign) in which the real part of L three tones back never clips, over the case's windows."""
    _, _, _, expected = gen_cases.build(name, gen_cases.ECO1, gen_cases.Q2)
    windows = sum(len(gen_cases.band.windows(gen_cases.band.tones_in_use(settings["tones"])))
                  for _, settings in gen_cases.CASE_LIST[name]["symbols"])
    parts = expected["factor"]["L_parts"]
    return [(window, step, sign) for window in range(windows) for step in (1, 2) for sign in "+-"
            if not parts[(window, step, 3, "re", sign)]]


def test_far_fade_clips_l3_real_everywhere():
    assert far_gaps("far_fade") == []


def test_far_gaps_found_in_band():
    gaps = far_gaps("band")
    assert (4, 1, "+") not in gaps
    assert (4, 2, "+") in gaps and (4, 1, "-") in gaps


# BAD INPUTS

@pytest.fixture
def corrupted(tmp_path):
    """A copy of the cases with one data bit of beat 560 of deep_fade_q2/llr.hex flipped."""
    copy = tmp_path / "cases"
    shutil.copytree(CASES, copy)
    path = copy / "deep_fade_q2" / "llr.hex"
    words = tokens(path)
    words[560] = f"{int(words[560], 16) ^ 0x40:014x}"
    path.write_text("".join(word + "\n" for word in words))
    return copy


def test_check_fails_on_corrupted_llr(corrupted):
    result = check(corrupted, "deep_fade")
    assert result.returncode == 1
    assert "deep_fade_q2/llr.hex" in result.stdout


def test_framing_fails_on_moved_last(corrupted):
    path = corrupted / "deep_fade_q2" / "llr.hex"
    words = tokens(path)
    words[100] = f"{int(words[100], 16) ^ (1 << 52):014x}"
    path.write_text("".join(word + "\n" for word in words))
    assert framing_errors(corrupted, "deep_fade") == ["token 100: llr_last or llr_symbol differs from deep_fade/llr.hex"]
