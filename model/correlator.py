PATTERNS = {
    "S": 0x55547696,
    "T": 0x5555543D,
    "CA": 0x543D54CD,
    "CB": 0x543D543D,
}
MODE_S = 0
MODE_T = 1
MODE_CA = 2
MODE_CB = 3
RESET_THRESHOLDS = {"S": 192, "T": 192, "C": 192}


def signs(pattern):
    return [1 if (pattern >> chip) & 1 else -1 for chip in range(32)]


SIGNS = {name: signs(pattern) for name, pattern in PATTERNS.items()}


def score(word, name):
    """Correlation of 32 soft chips, chip 0 the newest, with a pattern."""
    return sum(chip * sign for chip, sign in zip(word, SIGNS[name]))


class Correlator:
    def __init__(self, thresholds=None):
        self.thresholds = dict(RESET_THRESHOLDS if thresholds is None else thresholds)
        self.enable = True
        self.history = {}

    def update(self, group, phase, channel, chip):
        key = (group, phase, channel)
        word = [chip] + self.history.get(key, [0] * 32)[:31]
        self.history[key] = word
        return word

    def record(self, rec, m):
        """The sync flag for one soft-chip record of block m, or None."""
        word = self.update(0, rec["phase"], rec["channel"], rec["tc"])
        t = score(word, "T")
        ca = score(word, "CA")
        cb = score(word, "CB")
        pass_t = t >= self.thresholds["T"]
        pass_ca = ca >= self.thresholds["C"]
        pass_cb = cb >= self.thresholds["C"]

        pass_s = False
        s = 0
        if rec["s_step"]:
            word = self.update(1, rec["s_phase"], rec["channel"], rec["s"])
            s = score(word, "S")
            pass_s = s >= self.thresholds["S"]

        if not self.enable:
            return None
        if pass_ca and (not pass_cb or ca > cb):
            mode, value, phase = MODE_CA, ca, rec["phase"]
        elif pass_cb:
            mode, value, phase = MODE_CB, cb, rec["phase"]
        elif pass_t:
            mode, value, phase = MODE_T, t, rec["phase"]
        elif pass_s:
            mode, value, phase = MODE_S, s, rec["s_phase"]
        else:
            return None
        return {
            "channel": rec["channel"],
            "phase": phase,
            "mode": mode,
            "score": value,
            "rssi": rec["rssi"],
            "time": m & 0xFFFFFFFF,
        }
