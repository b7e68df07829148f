"""Bit-accurate substitution model against floating point on random windows."""

import sys

from sweeps import quantized_answer, sweep

import numpy as np

from icic_model import formats
from icic_model.substitution import substitution_sweep

# Worst xe error over the extrinsic deviation, and worst relative rho error, that the
# unit's own arithmetic may add to a floating-point sweep on the same stored factor
OWN_BOUND = 0.02


def worst(result, xe, rho):
    worst_xe = 0.0
    worst_rho = 0.0
    for t, ((xe_re, xe_im), rho_e) in enumerate(result):
        got = complex(xe_re, xe_im) / (1 << formats.XE_FRAC)
        if abs(xe[t].real) < 7.9 and abs(xe[t].imag) < 7.9:
            worst_xe = max(worst_xe, abs(got - xe[t]) * np.sqrt(min(rho[t], 1024.0)))
        want_rho = min(rho[t], 1023.98)
        worst_rho = max(worst_rho, abs(rho_e / 64.0 - want_rho) / max(1.0, want_rho))
    return worst_xe, worst_rho


def main():
    rng = np.random.default_rng(11)
    failures = 0
    runs = 0
    for q in (1, 2):
        for second_pass in (False, True):
            own = [0.0, 0.0]
            total = [0.0, 0.0]
            for noise_code in (16, 200, 2000, 20000):
                entries, softs, xe, rho = sweep(rng, q, 64, noise_code, second_pass)
                result = substitution_sweep(q, entries, softs, second_pass, noise_code)
                stored_xe, stored_rho = quantized_answer(entries, softs, second_pass, noise_code, q)
                own = np.maximum(own, worst(result, stored_xe, stored_rho))
                total = np.maximum(total, worst(result, xe, rho))
            runs += 1
            verdict = "ok" if max(own) < OWN_BOUND else "FAIL"
            failures += verdict != "ok"
            print(f"Q={q} pass {2 if second_pass else 1}: own error xe {own[0]:.4f} rho {own[1]:.4f}, "
                  f"with the stored factor xe {total[0]:.4f} rho {total[1]:.4f} {verdict}")
    print(f"{runs - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
