import os
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
TESTS = "rail or q1_formats or q2_ or l_clip or l_formats or fade or plain_symbol or case_symbols"

mutants = [
    ("icic_model/factor.py", 'tally["L_clipped"] += 1', 'pass'),
    ("icic_model/factor.py", '_note_largest("L_largest", exact, l_frac)', '_note_largest("L_largest", _sat_pair(exact, l_w), l_frac)'),
    ("icic_model/factor.py", 'if at_rail(stored, l_w):', 'if stored != exact:'),
    ("icic_model/factor.py", 'factors.append(exact if formats.L_FORMAT == "unbounded" else stored)', 'factors.append(stored)'),
    ("icic_model/substitution.py", '            rho_e = 0\n', '            rho_e = rho_e\n'),
    ("icic_model/substitution.py", 'for pair in lower[1:]', 'for pair in lower[2:]'),
    ("icic_model/formats.py", 'Q2_L_FRAC = None', 'Q2_L_FRAC = 5'),
    ("icic_model/formats.py", 'l_frac = l_w - 3 if q == 1 or Q2_L_FRAC is None', 'l_frac = l_w - 3 if Q2_L_FRAC is None'),
    ("icic_model/formats.py", 'z_w = 17 if q == 1 else Q2_Z_W', 'z_w = Q2_Z_W'),
    ("icic_model/channel.py", 'FADE_SLOPE = 0.04 * np.pi', 'FADE_SLOPE = 0.02 * np.pi'),
    ("icic_model/channel.py", '    h[:, above] = 1.0\n', '    h[:, above] = 0.5\n'),
    ("icic_model/channel.py", 'h_est[:, tone] = h[:, tone]', 'pass'),
    ("icic_model/l_range.py", 'beats.append(((value >> (data_bits + 4)) & 1', 'beats.append(((value >> (data_bits + 5)) & 1'),
    ("icic_model/l_range.py", 'if factor.tally["L_rail"]:', 'if False:'),
    ("icic_model/l_range.py", 'tally["erased"] += sum(', 'tally["erased"] += 0 * sum('),
    ("icic_model/l_range.py", '            factor.reset_tally()\n            window_precision', '            window_precision'),
    ("icic_model/formats.py", '// (2 * p)', '// (2 * p + 1)'),
    ("icic_model/formats.py", 'l_frac = l_w - 3 if q == 1 or Q2_L_FRAC is None else Q2_L_FRAC', 'l_frac = l_w - 3'),
    ("icic_model/factor.py", 'return any(part in (high, -high - 1) for part in pair)', 'return True'),
    ("icic_model/factor.py", 'if value > tally[name]:', 'if value > 2 * tally[name]:'),
]

with tempfile.TemporaryDirectory() as scratch:
    os.symlink(ROOT / "tests", Path(scratch) / "tests")
    for index, (path, old, new) in enumerate(mutants):
        model = Path(scratch) / "model"
        shutil.rmtree(model, ignore_errors=True)
        shutil.copytree(ROOT / "model", model, ignore=shutil.ignore_patterns("__pycache__"))
        target = model / path
        text = target.read_text()
        if text.count(old) != 1:
            sys.exit(f"mutant {index}: {old!r} not found once in {path}")
        target.write_text(text.replace(old, new))
        run = subprocess.run([sys.executable, "-m", "pytest", "-q", "-p", "no:cacheprovider", "model/test_model.py",
                              "-k", TESTS], capture_output=True, text=True, cwd=scratch)
        failed = sorted({line.split("::")[1].split(" ")[0] for line in run.stdout.splitlines()
                         if line.startswith("FAILED")})
        verdict = "killed" if run.returncode == 1 and failed else "SURVIVED"
        print(f"{index:2d} {verdict:8s} {path} {old[:50]!r} -> {new[:40]!r} | {' '.join(failed)}")
