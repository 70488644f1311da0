"""Settings carried from the APB registers into the clk domain."""

from collections import namedtuple

Settings = namedtuple("Settings", [
    "run", "parity", "lms_hold",
    "ted_kp", "ted_ki", "lms_shift",
    "pilot_offset", "pilot_amplitude",
    "seed", "coarse_word", "snu_scale",
    "coefficients",
    "align_state", "align_offset", "align_index", "align_count",
])

# Filter order of the COEF registers and of Settings.coefficients (output pol, input pol)
FILTERS = ("xx", "xy", "yx", "yy")


def reset_coefficients(eq_taps):
    """Coefficients as (re, im) pairs, index 4 filters by eq_taps taps (f * eq_taps + t).
    The unit coefficient sits on tap 0, the strobe sample."""
    coefficients = []
    for name in FILTERS:
        for tap in range(eq_taps):
            unit = name in ("xx", "yy") and tap == 0
            coefficients.append((1024, 0) if unit else (0, 0))
    return tuple(coefficients)


def reset_settings(eq_taps):
    return Settings(run=0, parity=0, lms_hold=0, ted_kp=8, ted_ki=0, lms_shift=6,
                    pilot_offset=0, pilot_amplitude=1024, seed=0xACE1,
                    coarse_word=0, snu_scale=256,
                    coefficients=reset_coefficients(eq_taps),
                    align_state=0xACE1, align_offset=0, align_index=0, align_count=0)
