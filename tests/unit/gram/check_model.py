import os
import random
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from icic_model import formats  # noqa: E402
from icic_model.gram import E_FRAC, gram_sweep  # noqa: E402

STEPS = 40


def dense_reference(q, columns, tones, softs, second_pass, down, noise):
    """A and b of the window from dense matrices in tone order, in floating point."""
    fmt = formats.band(q)
    tap_scale = 2.0 ** -fmt["TAP_FRAC"]
    count = len(columns)
    tone_of = [count - 1 - t if down else t for t in range(count)]
    step_of = {tone: step for step, tone in enumerate(tone_of)}
    channel = np.zeros((formats.ANTENNAS, count, count), dtype=complex)
    for step, taps in enumerate(columns):
        j = tone_of[step]
        for r in range(formats.ANTENNAS):
            for d in range(-q, q + 1):
                if 0 <= j + d < count:
                    re, im = taps[r][d + q]
                    channel[r, j + d, j] = complex(re, im) * tap_scale
    y = np.array([[complex(*tones[step_of[n]][r]) / 2.0 ** formats.Y_FRAC for n in range(count)]
                  for r in range(formats.ANTENNAS)])
    mean = np.array([complex(softs[step_of[n]][0], softs[step_of[n]][1]) / 2.0 ** formats.M_FRAC
                     for n in range(count)])
    if not second_pass:
        mean[:] = 0
    sigma = noise / 2.0 ** formats.NOISE_FRAC
    prior = np.array([sigma * (256.0 / max(softs[step_of[n]][2], 1) if second_pass else 1.0) for n in range(count)])
    gram = sum(channel[r].conj().T @ channel[r] for r in range(formats.ANTENNAS)) + np.diag(prior)
    rhs = sum(channel[r].conj().T @ (y[r] - channel[r] @ mean) for r in range(formats.ANTENNAS))
    residual_bound = [sum(abs(channel[r][:, n]).sum() for r in range(formats.ANTENNAS)) for n in range(count)]
    return gram, rhs, tone_of, residual_bound


def check(q, seed, second_pass, down, model_down=None):
    rng = random.Random(seed)
    fmt = formats.band(q)
    high = 1 << (fmt["TAP_W"] - 3)
    columns = [[[(rng.randrange(-high, high), rng.randrange(-high, high)) for _ in range(fmt["TAPS"])]
                for _ in range(formats.ANTENNAS)] for _ in range(STEPS)]
    tones = [[(rng.randrange(-4096, 4096), rng.randrange(-4096, 4096)) for _ in range(2)] for _ in range(STEPS)]
    softs = [(rng.randrange(-1024, 1024), rng.randrange(-1024, 1024), rng.randrange(1, 256)) for _ in range(STEPS)]
    noise = rng.randrange(16, 1 << 16)
    rows = gram_sweep(q, columns, tones, softs, second_pass, down if model_down is None else model_down, noise)
    gram, rhs, tone_of, residual_bound = dense_reference(q, columns, tones, softs, second_pass, down, noise)

    a_lsb = 2.0 ** -formats.A_FRAC
    b_lsb = 2.0 ** -formats.B_FRAC
    worst = 0.0
    for t, row in enumerate(rows):
        n = tone_of[t]
        # Half an LSB of output rounding. In pass 2 the prior term adds half an
        # LSB of its own rounding and up to half an LSB from the reciprocal table.
        diag_error = abs(row["a_diag"] * a_lsb - gram[n, n].real) / a_lsb
        worst = max(worst, diag_error)
        assert diag_error <= (1.5 if second_pass else 0.5) + 1e-9, (t, "diag", diag_error)
        for k in range(1, 2 * q + 1):
            re, im = row["a_off"][k - 1]
            expected = gram[n, tone_of[t - k]] if t - k >= 0 else 0.0
            error = abs(complex(re, im) * a_lsb - expected) / a_lsb
            worst = max(worst, error)
            assert error <= 0.5 ** 0.5 + 1e-9, (t, k, error)
        # e is rounded to frac 12 once per row, so b may move by the taps times that
        bound = 1.0 + sum(residual_bound[max(0, n - q):n + q + 1]) * 2.0 ** -(E_FRAC + 1) / b_lsb
        error = abs(complex(*row["b"]) * b_lsb - rhs[n]) / b_lsb
        assert error <= bound, (t, "b", error, bound)
    return worst


def main():
    for q in (1, 2):
        for second_pass in (False, True):
            for down in (False, True):
                worst = check(q, 10 * q + 2 * second_pass + down, second_pass, down)
                print(f"model against dense reference: Q={q} pass {1 + second_pass} "
                      f"{'down' if down else 'up'}: worst Gram error {worst:.2f} LSB")
    # The check must catch a model that reads the sweep the wrong way round.
    try:
        check(1, 99, True, True, model_down=False)
    except AssertionError:
        print("model against dense reference: reversed sweep is caught")
    else:
        print("MODEL CHECK FAIL: a reversed sweep went unnoticed")
        sys.exit(1)
    print("MODEL CHECK PASS")


if __name__ == "__main__":
    main()
