import numpy as np

# PAM3 CODING
SYMBOL_OF_CODE = (0, 1, 0, -1)  # code 10 is taken as 0
CODE_OF_SYMBOL = {0: 0, 1: 1, -1: 3}
VALUE = np.array([0, 1, -1])  # symbol of state digit c
DIGIT_OF_SYMBOL = {0: 0, 1: 1, -1: 2}

# PIPELINE TIMING
DETECTOR_EDGE = 5
TED_TARGET_EDGE = 11
TED_EDGE = 14
DECISION_EDGE = 77
UPDATE_EDGE = 81
BLOCK = 16

# WINDOWS
WINDOWS = 4
WINDOW_TAPS = 16
OFFSET_MIN = 16
OFFSET_MAX = 3980
RELOAD_EDGES = 16
RELOAD_HOLD_EDGES = 128

# REGISTER MAP
ADDR_FFE_TAP = 0x000
ADDR_WIN_TAP = 0x200
ADDR_WIN_OFFSET = 0x240
ADDR_TARGET_G1 = 0x280
ADDR_TARGET_G2 = 0x281
ADDR_PRED = 0x300
ADDR_DENSE_TAP = 0x400
ADDR_ADAPT_CTRL = 0x700
ADDR_UNIT_CFG = 0x701
ADDR_SLIDE_MARGIN = 0x706
ADDR_SLIDE_HOLD = 0x707

# ADAPTED UNITS
FFE, DENSE, WINDOW, TARGET, PREDICTOR = range(5)
UNIT_CFG_RESET = (0x0002, 0x0001, 0x0001, 0x0006, 0x0008)

# Negative indices land in this zero-filled prefix of every per-index array.
# It covers the oldest window read, t(m - 3980 - 15).
ORIGIN = 4096

# SATURATION RECORD
CLIPPED = ("FFE", "dense", "window", "G1", "G2", "P1", "P2", "z", "ted_err")

BRANCHES = np.arange(27)
BRANCH_A0 = VALUE[BRANCHES // 9]
BRANCH_A1 = VALUE[(BRANCHES // 3) % 3]
BRANCH_DIGIT2 = BRANCHES % 3
BRANCH_A2 = VALUE[BRANCH_DIGIT2]
BRANCH_START = BRANCHES % 9


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, int):
        return min(max(value, low), high)
    return np.minimum(np.maximum(value, low), high)


def sign(value):
    return int(value > 0) - int(value < 0)


def wrap_signed16(value):
    return ((value + 0x8000) & 0xFFFF) - 0x8000


class RxDsp:

    def __init__(self, length, dense_taps=64):
        self.dense_taps = dense_taps
        size = ORIGIN + length

        # COEFFICIENT REGISTERS
        self.ffe = np.zeros(16, dtype=np.int64)
        self.ffe[3] = 0x2000
        self.dense = np.zeros(dense_taps, dtype=np.int64)
        self.window = np.zeros((WINDOWS, WINDOW_TAPS), dtype=np.int64)
        self.offset = [512 * (w + 1) for w in range(WINDOWS)]
        self.target = np.zeros(2, dtype=np.int64)
        self.pred1 = np.zeros(27, dtype=np.int64)
        self.pred2 = np.zeros(27, dtype=np.int64)

        # CONFIGURATION
        self.adapt_ctrl = 0x001F
        self.unit_cfg = list(UNIT_CFG_RESET)
        self.slide_margin = 16
        self.slide_hold = 64

        # WINDOW RELOAD AND SLIDE STATE
        self.blank_until = [-1] * WINDOWS
        self.hold_until = [-1] * WINDOWS
        self.update_count = [0] * WINDOWS
        self.slides = [[] for _ in range(WINDOWS)]  # edge, new offset, update count, end-tap lead
        self.blocked_slides = [0] * WINDOWS
        self.short_of_margin = [0] * WINDOWS

        # SATURATION EVENTS, LOW END AND HIGH END
        self.clips = {name: [0, 0] for name in CLIPPED}

        # PER-INDEX HISTORY
        self.x = np.zeros(size, dtype=np.int64)
        self.t = np.zeros(size, dtype=np.int64)
        self.z = np.zeros(size, dtype=np.int64)
        self.ahat = np.zeros(size, dtype=np.int64)
        self.yt = np.zeros(size, dtype=np.int64)
        self.error_sign = np.zeros(size, dtype=np.int64)
        self.residual_sign = np.zeros(size, dtype=np.int64)
        self.history1_sign = np.zeros(size, dtype=np.int64)
        self.history2_sign = np.zeros(size, dtype=np.int64)
        self.update_branch = np.zeros(size, dtype=np.int64)
        self.best_state = np.zeros(size, dtype=np.int64)
        self.decisions = np.zeros((size, 9), dtype=np.int64)

        # DETECTOR STATE
        self.path_metric = np.zeros(9, dtype=np.int64)
        self.pending_writes = []
        self.edge = 0

    # REGISTER PORT

    def apply_write(self, address, data, edge):
        signed = data - 0x10000 if data & 0x8000 else data
        if address < 16:
            self.ffe[address] = signed
        elif ADDR_WIN_TAP <= address < ADDR_WIN_TAP + 64:
            w, j = divmod(address - ADDR_WIN_TAP, WINDOW_TAPS)
            self.window[w, j] = signed
        elif ADDR_WIN_OFFSET <= address < ADDR_WIN_OFFSET + WINDOWS:
            w = address - ADDR_WIN_OFFSET
            self.offset[w] = min(max(data & 0xFFF, OFFSET_MIN), OFFSET_MAX)
            self.start_reload(w, edge)
        elif address in (ADDR_TARGET_G1, ADDR_TARGET_G2):
            self.target[address - ADDR_TARGET_G1] = signed
        elif ADDR_PRED <= address < ADDR_PRED + 54:
            b, tap = divmod(address - ADDR_PRED, 2)
            if tap:
                self.pred2[b] = signed
            else:
                self.pred1[b] = signed
        elif ADDR_DENSE_TAP <= address < ADDR_DENSE_TAP + self.dense_taps:
            self.dense[address - ADDR_DENSE_TAP] = signed
        elif address == ADDR_ADAPT_CTRL:
            self.adapt_ctrl = data & 0x0F1F
        elif ADDR_UNIT_CFG <= address < ADDR_UNIT_CFG + len(UNIT_CFG_RESET):
            self.unit_cfg[address - ADDR_UNIT_CFG] = data & 0x7F
        elif address == ADDR_SLIDE_MARGIN:
            self.slide_margin = max(data & 0xFFF, 1)
        elif address == ADDR_SLIDE_HOLD:
            self.slide_hold = data & 0xFF

    def window_written(self, w):
        for address, _ in self.pending_writes:
            if address == ADDR_WIN_OFFSET + w:
                return True
            if ADDR_WIN_TAP + WINDOW_TAPS * w <= address < ADDR_WIN_TAP + WINDOW_TAPS * (w + 1):
                return True
        return False

    def start_reload(self, w, edge):
        self.blank_until[w] = edge + RELOAD_EDGES - 1
        self.hold_until[w] = edge + RELOAD_HOLD_EDGES
        self.update_count[w] = 0

    # HISTORY ACCESS

    def recent(self, array, newest, count):
        start = ORIGIN + newest - count + 1
        return array[start:ORIGIN + newest + 1][::-1]

    def at(self, array, index):
        return array[ORIGIN + index]

    # USED COEFFICIENT VALUES

    def used_target(self):
        return self.target >> 6

    def used_predictors(self):
        return self.pred1 >> 11, self.pred2 >> 11

    # SATURATION

    def clamp(self, name, value, bits=16):
        result = saturate(value, bits)
        self.clips[name][0] += int(np.count_nonzero(value < result))
        self.clips[name][1] += int(np.count_nonzero(value > result))
        return result

    # UPDATES

    def unit_due(self, unit, m):
        enable = (self.adapt_ctrl >> unit) & 1
        decimation = (self.unit_cfg[unit] >> 4) & 7
        return m >= 0 and enable and m % (1 << decimation) == 0

    def unit_step(self, unit):
        return 1 << (self.unit_cfg[unit] & 0xF)

    def update_ffe(self, m, error):
        data = np.sign(self.recent(self.x, m, 16))
        delta = -self.unit_step(FFE) * error * data
        delta[2] = 0
        self.ffe = self.clamp("FFE", self.ffe + delta)

    def update_dense(self, m, error):
        data = self.recent(self.t, m, self.dense_taps)
        self.dense = self.clamp("dense", self.dense + self.unit_step(DENSE) * error * data)

    def slide_direction(self, w):
        magnitude = np.abs(self.window[w] >> 4)
        margin = self.slide_margin
        if np.all(magnitude[0] >= magnitude[1:] + margin):
            return -1
        if np.all(magnitude[15] >= magnitude[:15] + margin):
            return 1
        if magnitude[0] > magnitude[1:].max() or magnitude[15] > magnitude[:15].max():
            self.short_of_margin[w] += 1
        return 0

    def end_tap_excess(self, w, direction):
        magnitude = np.abs(self.window[w] >> 4)
        if direction < 0:
            return int(magnitude[0] - magnitude[1:].max())
        return int(magnitude[15] - magnitude[:15].max())

    def slide(self, w, direction, edge):
        record = (edge, self.offset[w] + direction, self.update_count[w], self.end_tap_excess(w, direction))
        if direction < 0:
            self.window[w, 1:] = self.window[w, :-1].copy()
            self.window[w, 0] = 0
        else:
            self.window[w, :-1] = self.window[w, 1:].copy()
            self.window[w, 15] = 0
        self.offset[w] += direction
        self.start_reload(w, edge)
        self.slides[w].append(record)

    def update_window(self, w, m, error, edge):
        if edge <= self.hold_until[w]:
            return

        if (self.adapt_ctrl >> (8 + w)) & 1 and self.update_count[w] >= self.slide_hold:
            direction = self.slide_direction(w)
            at_end = (direction < 0 and self.offset[w] == OFFSET_MIN) or \
                     (direction > 0 and self.offset[w] == OFFSET_MAX)
            if at_end:
                self.blocked_slides[w] += 1
            elif direction != 0:
                # A write to this window in the same edge cancels the slide
                # and its update, so the window is left as written.
                if not self.window_written(w):
                    self.slide(w, direction, edge)
                return

        data = self.recent(self.t, m - self.offset[w], WINDOW_TAPS)
        self.window[w] = self.clamp("window", self.window[w] + self.unit_step(WINDOW) * error * data)
        self.update_count[w] = min(self.update_count[w] + 1, 255)

    def update_target(self, m, error):
        step = self.unit_step(TARGET) * error
        self.target[0] = self.clamp("G1", self.target[0] + step * self.at(self.ahat, m - 1))
        self.target[1] = self.clamp("G2", self.target[1] + step * self.at(self.ahat, m - 2))

    def update_predictor(self, m):
        b = self.at(self.update_branch, m)
        residual = self.at(self.residual_sign, m)
        step = self.unit_step(PREDICTOR)
        self.pred1[b] = self.clamp("P1", self.pred1[b] + step * residual * self.at(self.history1_sign, m))
        self.pred2[b] = self.clamp("P2", self.pred2[b] + step * residual * self.at(self.history2_sign, m))

    def apply_updates(self, edge):
        m = edge - UPDATE_EDGE
        error = self.at(self.error_sign, m) if m >= 0 else 0
        if self.unit_due(FFE, m):
            self.update_ffe(m, error)
        if self.unit_due(DENSE, m):
            self.update_dense(m, error)
        if self.unit_due(WINDOW, m):
            for w in range(WINDOWS):
                self.update_window(w, m, error, edge)
        if self.unit_due(TARGET, m):
            self.update_target(m, error)
        if self.unit_due(PREDICTOR, m):
            self.update_predictor(m)

    # SYMBOL-DOMAIN PIPELINE

    def sum_node(self, k):
        x_taps = self.recent(self.x, k, 16)
        y = int(np.dot(self.ffe >> 4, x_taps)) >> 8
        dense_estimate = int(np.dot(self.dense >> 4, self.recent(self.t, k, self.dense_taps)))
        window_estimate = 0
        for w in range(WINDOWS):
            if k <= self.blank_until[w]:
                continue
            data = self.recent(self.t, k - self.offset[w], WINDOW_TAPS)
            window_estimate += int(np.dot(self.window[w] >> 4, data))
        return self.clamp("z", y - dense_estimate - window_estimate, 12)

    def detect(self, n):
        g1, g2 = (self.used_target() >> 4).tolist()
        p1, p2 = self.used_predictors()
        zd0 = self.at(self.z, n) >> 4
        zd1 = self.at(self.z, n - 1) >> 4
        zd2 = self.at(self.z, n - 2) >> 4
        previous = self.decisions[ORIGIN + n - 1]
        before_previous = self.decisions[ORIGIN + n - 2]

        digit3 = previous[BRANCH_START]
        digit4 = before_previous[3 * BRANCH_DIGIT2 + digit3]
        a0, a1, a2 = BRANCH_A0, BRANCH_A1, BRANCH_A2
        a3 = VALUE[digit3]
        a4 = VALUE[digit4]

        e0 = zd0 - (16 * a0 + g1 * a1 + g2 * a2)
        e1 = zd1 - (16 * a1 + g1 * a2 + g2 * a3)
        e2 = zd2 - (16 * a2 + g1 * a3 + g2 * a4)
        residual = 16 * e0 - p1 * e1 - p2 * e2
        u = np.minimum(np.abs(residual) >> 3, 63)
        metric = u * u

        candidates = ((self.path_metric[BRANCH_START] + metric) & 0xFFFF).reshape(9, 3)
        relative = wrap_signed16(candidates - candidates[:, :1])
        choice = np.argmin(relative, axis=1)
        self.path_metric = candidates[np.arange(9), choice]
        self.decisions[ORIGIN + n] = choice

        relative = wrap_signed16(self.path_metric - self.path_metric[0])
        self.best_state[ORIGIN + n] = int(np.argmin(relative))

    def traceback(self, q):
        state = int(self.at(self.best_state, BLOCK * q - 1))
        for m in range(BLOCK * q - 1, BLOCK * (q - 2) - 1, -1):
            if m < BLOCK * (q - 1):
                self.ahat[ORIGIN + m] = VALUE[state // 3]
            digit = int(self.decisions[ORIGIN + m, state])
            state = 3 * (state % 3) + digit

    def target_response(self, n):
        g1, g2 = self.used_target().tolist()
        state = int(self.at(self.best_state, n))
        a2 = VALUE[self.decisions[ORIGIN + n, state]]
        return 256 * VALUE[state // 3] + g1 * VALUE[state % 3] + g2 * a2

    def form_errors(self, m):
        g1, g2 = self.used_target().tolist()
        ahat0, ahat1, ahat2 = (int(self.at(self.ahat, m - i)) for i in range(3))
        ef = self.at(self.z, m) - (256 * ahat0 + g1 * ahat1 + g2 * ahat2)
        self.error_sign[ORIGIN + m] = sign(ef)

        gd1, gd2 = g1 >> 4, g2 >> 4
        eh = []
        for i in range(3):
            symbols = [int(self.at(self.ahat, m - i - lag)) for lag in range(3)]
            expected = 16 * symbols[0] + gd1 * symbols[1] + gd2 * symbols[2]
            eh.append((self.at(self.z, m - i) >> 4) - expected)

        b = 9 * DIGIT_OF_SYMBOL[ahat0] + 3 * DIGIT_OF_SYMBOL[ahat1] + DIGIT_OF_SYMBOL[ahat2]
        p1 = int(self.pred1[b]) >> 11
        p2 = int(self.pred2[b]) >> 11
        rp = 16 * eh[0] - p1 * eh[1] - p2 * eh[2]
        self.update_branch[ORIGIN + m] = b
        self.residual_sign[ORIGIN + m] = sign(rp)
        self.history1_sign[ORIGIN + m] = sign(eh[1])
        self.history2_sign[ORIGIN + m] = sign(eh[2])

    def ted_output(self, n):
        z0 = int(self.at(self.z, n))
        z1 = int(self.at(self.z, n - 1))
        product = z0 * int(self.at(self.yt, n - 1)) - z1 * int(self.at(self.yt, n))
        return self.clamp("ted_err", product >> 8, 12)

    # ONE EDGE

    def step(self, adc, tx_code, writes=()):
        edge = self.edge
        self.pending_writes = [(address & 0xFFF, data & 0xFFFF) for address, data in writes]

        self.apply_updates(edge)
        for address, data in self.pending_writes:
            self.apply_write(address, data, edge)

        self.x[ORIGIN + edge] = adc
        self.t[ORIGIN + edge] = SYMBOL_OF_CODE[tx_code & 3]
        self.z[ORIGIN + edge] = self.sum_node(edge)

        n = edge - DETECTOR_EDGE
        if n >= 0:
            self.detect(n)
            if (n + 1) % BLOCK == 0 and n >= 2 * BLOCK - 1:
                self.traceback((n + 1) // BLOCK)

        n = edge - TED_TARGET_EDGE
        if n >= 0:
            self.yt[ORIGIN + n] = self.target_response(n)

        m = edge - DECISION_EDGE
        rx_valid = int(m >= 0)
        rx_code = CODE_OF_SYMBOL[int(self.at(self.ahat, m))] if rx_valid else 0
        if rx_valid:
            self.form_errors(m)

        n = edge - TED_EDGE
        ted_valid = int(n >= 1)
        ted_err = self.ted_output(n) if ted_valid else 0

        self.edge += 1
        return rx_code, rx_valid, ted_err, ted_valid

    def run(self, adc, tx_code, writes=()):
        outputs = np.zeros((len(adc), 4), dtype=np.int64)
        for k in range(len(adc)):
            outputs[k] = self.step(int(adc[k]), int(tx_code[k]), writes if k == 0 else ())
        return outputs
