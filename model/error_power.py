# ============================================================================
# error_power.py
# Decision error power over each pilot period
# ============================================================================

PERIOD_SYMBOLS = 64
LAST_INDEX     = PERIOD_SYMBOLS - 1
SATURATED      = 0xFFFFFFFF


def error_term(y, reference):
    error_re = reference[0] - y[0]
    error_im = reference[1] - y[1]
    return error_re * error_re + error_im * error_im


class ErrorPower:
    def __init__(self):
        self.value       = 0
        self.total       = 0
        self.period_open = False

    # A restart clears the register at its own symbol and closes the period,
    # unless the restart falls on index 0, which opens a new one.
    def update(self, sym_index, y, reference, restart):
        term = error_term(y, reference)
        if restart:
            self.value = 0

        if sym_index == 0:
            self.total       = term
            self.period_open = True
        else:
            self.total = min(self.total + term, SATURATED)
            if restart:
                self.period_open = False

        if sym_index == LAST_INDEX and self.period_open:
            self.value = self.total
        return self.value
