"""Bit-accurate and floating-point models of the Scilly-ICIC detector."""

import os

# One numpy thread a process, because the scripts run up to two worker processes.
for _name in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "1")
