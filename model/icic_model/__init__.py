"""Bit-accurate and floating-point models of the Scilly-ICIC detector."""

import os

# Keep numpy to two threads on the shared machine
for _name in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "2")
