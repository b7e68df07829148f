#!/usr/bin/env bash
# ECO 1's expected LLRs against release 1.1's locked ones: the difference script on the committed files,
# then once on a copy of widths_eco1/llr.hex in which one LLR of a tone whose rho_e 1.1 did not clip is
# moved by two port steps, which the script must reject.
set -uo pipefail
cd "$(dirname "$0")/../.."
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

echo "=== committed files"
if ! python3 tests/eco1/llr_differences.py; then
  echo "FAIL: the committed NAME_eco1/llr.hex files break the rule"
  exit 1
fi

echo "=== bad input: one LLR of an unclipped tone of widths moved by two port steps"
if ! python3 - "$scratch" <<'EOF'
import sys
from pathlib import Path

sys.path.insert(0, "model")
import gen_cases

scratch = Path(sys.argv[1])
tokens = (gen_cases.CASES / "widths_eco1" / "llr.hex").read_text().split()
_, _, _, expected = gen_cases.build("widths", gen_cases.RELEASE)
clipped = gen_cases.release_clipped(expected)
for beat, token in enumerate(tokens):
    word = int(token, 16)
    value = gen_cases.block.unpack_llr(word & ((1 << 48) - 1))[0]
    if not clipped[beat] and abs(value) <= 29:
        break
else:
    sys.exit("no unclipped beat to change")
moved = value - 2 if value > 0 else value + 2
word = (word & ~0x3F) | (moved & 0x3F)
tokens[beat] = f"{word:014x}"
(scratch / "widths_eco1").mkdir()
(scratch / "widths_eco1" / "llr.hex").write_text("".join(token + "\n" for token in tokens))
print(f"widths_eco1 copy: beat {beat}, LLR 0 moved from {value} to {moved}")
EOF
then
  echo "FAIL: the bad copy could not be made"
  exit 1
fi
python3 tests/eco1/llr_differences.py --eco1 "$scratch" widths > "$scratch/bad.txt" 2>&1
status=$?
sed 's/^/      /' "$scratch/bad.txt"
reason="^FAIL: widths: beat [0-9]*, a tone whose rho_e 1.1 did not clip, changes by 2 port steps"
if [ "$status" -ne 1 ] || ! grep -q "$reason" "$scratch/bad.txt"; then
  echo "FAIL: the difference script did not reject the bad copy for its moved LLR (exit $status)"
  exit 1
fi
echo "ok: the bad copy was rejected (exit $status)"
echo "PASS: tests/eco1"
