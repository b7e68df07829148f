"""Sizes and number formats, as in rtl/icic_pkg.sv."""

Q = 1
ANTENNAS = 2
WINDOW = 256
STEP = 224
OVERLAP = WINDOW - STEP
GUARD = OVERLAP // 2
SLOT = 7
MIN_TONES = 64


# Factor store word at Q = 2: M 16 + E 6 + z 2 x Z_W + L 8 x L_W = 128 bits
Q2_STORE_W = 128
Q2_Z_W = 17
Q2_L_FRAC = None                # None keeps L_W - 3; a study may move the point of L at Q = 2

# Handling of L past its field:
#   "saturate": the RTL's clamp
#   "unbounded": no limit, for measuring the other two
#   "erase": clamp, and a tone whose L(t+l, t) reads a rail code gets rho_e 0
L_FORMAT = "saturate"


def band(q):
    """Formats that follow from Q."""
    p = 2 * q
    tap_w = 20 if q == 1 else 12
    z_w = 17 if q == 1 else Q2_Z_W
    l_w = 18 if q == 1 else (Q2_STORE_W - RM_W - RE_W - 2 * z_w) // (2 * p)
    l_frac = l_w - 3 if q == 1 or Q2_L_FRAC is None else Q2_L_FRAC
    return {
        "Q": q,
        "P": p,
        "TAPS": 2 * q + 1,
        "TAP_W": tap_w,
        "TAP_FRAC": tap_w - 2,
        "L_W": l_w,
        "L_FRAC": l_frac,
        "Z_W": z_w,
        "Z_FRAC": z_w - 5,
    }


Y_W, Y_FRAC = 16, 12
CH_W, CH_FRAC = 12, 10
GAMMA_FRAC = 12
A_W, A_FRAC = 24, 16
B_W, B_FRAC = 24, 16
RM_W, RE_W = 16, 6
M_W, M_FRAC = 12, 10
VC_W = 8
XE_W, XE_FRAC = 16, 12
PE_W, PE_FRAC = 16, 6           # mantissa of rho_e, frac 6 at exponent 0
RHO_EXP_SHIFT = 6               # exponent 1 scales the mantissa by 2^6 (ECO 1)

# Format of rho_e:
#   "release": 16 bits, frac 6, saturating at 65535 / 64 (releases 1.0 and 1.1)
#   "eco1": a 16-bit mantissa and a 1-bit exponent, value m * 2^(6 e) / 64 (ECO 1)
#   "unbounded": frac 6 with no saturation, for measuring the other two
RHO_FORMAT = "release"
LLR_W, LLR_FRAC = 12, 4
OUT_LLR_W = 6
NOISE_W, NOISE_FRAC = 16, 16
NOISE_MIN = 16
