# ============================================================================
# dfe_model.py
# Bit-exact cycle model of the Oderzo-DFE top
# ============================================================================

import re
import numpy as np

LANES = 64
FLOAT_TAPS = 4
PREVIOUS_LANES = 7
DELAY_MIN = 192
DELAY_MAX = 447
BLOCK_CYCLES = 16
CAPTURE_WORDS = 256
SEARCH_CYCLES = 4624
CORRELATION_FIRST = 448
CORRELATION_END = CAPTURE_WORDS * LANES

OKAY = 0
SLVERR = 2

# Register offsets
REG_ID = 0x000
REG_STATUS = 0x004
REG_CTRL = 0x008
REG_LMS_STEP = 0x00C
REG_DATA_LEVEL = 0x010
REG_THRESHOLD0 = 0x014
REG_IDLE_THRESHOLD = 0x020
REG_SEARCH_HOLD = 0x024
REG_SEARCH_CTRL = 0x028
REG_SEARCH_RESULT = 0x02C
REG_FFE_WEIGHT0 = 0x040
REG_FIRST_TAP = 0x060
REG_FLOAT_WEIGHT0 = 0x070
REG_FLOAT_DELAY0 = 0x080


# ----------------------------------------------------------------------------
# Arithmetic of the specification
# ----------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_ffe(total):
    if total >= 0:
        rounded = (total + 32) >> 6
    else:
        rounded = -((32 - total) >> 6)
    return min(max(rounded, -256), 255)


def round_ffe_array(total):
    rounded = np.where(total >= 0, (total + 32) >> 6, -((32 - total) >> 6))
    return np.clip(rounded, -256, 255)


def level(index):
    return 2 * index - 3


def gray(index):
    return index ^ (index >> 1)


def weight_code(word):
    return word >> 8


def saturate_weight(word):
    return min(max(word, -32768), 32767)


def lms_move(word, block_sum, direction, step):
    if block_sum == 0:
        return word
    sign = 1 if block_sum > 0 else -1
    return saturate_weight(word + direction * sign * step)


def resolve_chain(candidates, carry):
    decisions = []
    previous = carry
    for lane in candidates:
        previous = lane[previous]
        decisions.append(previous)
    return decisions


def correlate(decisions, error_signs):
    """C[o] for o = 0..255 from 256 captured words of decisions and error signs."""
    decision_sign = np.where(np.asarray(decisions).reshape(-1) >= 2, 1, -1)
    error_sign = np.where(np.asarray(error_signs).reshape(-1) != 0, -1, 1)
    errors = error_sign[CORRELATION_FIRST:CORRELATION_END]
    count = CORRELATION_END - CORRELATION_FIRST
    result = np.zeros(256, dtype=np.int64)
    for offset in range(256):
        first = CORRELATION_FIRST - DELAY_MIN - offset
        result[offset] = int(np.dot(errors, decision_sign[first:first + count]))
    return result


def ffe_taps_from_package(path):
    with open(path) as package:
        match = re.search(r"localparam\s+int\s+FFE_TAPS\s*=\s*(\d+)\s*;", package.read())
    if match is None:
        raise RuntimeError(f"FFE_TAPS not found in {path}")
    return int(match.group(1))


# ----------------------------------------------------------------------------
# Defaults of the register map
# ----------------------------------------------------------------------------

DEFAULT_CONFIG = {
    "ctrl": 0,
    "lms_step": 0x1010,
    "data_level": 16,
    "threshold": (-32, 0, 32),
    "idle_threshold": 2,
    "search_hold": 320,
}


def default_weights(taps):
    return [0x4000] + [0] * (taps - 1) + [0] + [0] * FLOAT_TAPS


def default_delays():
    return [DELAY_MIN + 64 * tap for tap in range(FLOAT_TAPS)]


class Vector:
    """One sample vector on its way down the pipeline."""

    __slots__ = ("edge", "window", "ffe_codes", "first_tap", "float_codes", "delays",
                 "threshold", "data_level", "ffe_out", "tap_decisions", "equalized",
                 "candidates", "decisions", "carry", "error_signs", "partials")

    def __init__(self, edge, taps):
        self.edge = edge
        self.window = np.zeros(PREVIOUS_LANES + LANES, dtype=np.int64)
        self.ffe_codes = np.zeros(taps, dtype=np.int64)
        self.first_tap = 0
        self.float_codes = np.zeros(FLOAT_TAPS, dtype=np.int64)
        self.delays = default_delays()
        self.threshold = DEFAULT_CONFIG["threshold"]
        self.data_level = DEFAULT_CONFIG["data_level"]
        self.ffe_out = np.zeros(LANES, dtype=np.int64)
        self.tap_decisions = np.zeros((FLOAT_TAPS, LANES), dtype=np.int64)
        self.equalized = np.zeros(LANES, dtype=np.int64)
        self.candidates = np.zeros((LANES, 4), dtype=np.int64)
        self.decisions = np.zeros(LANES, dtype=np.int64)
        self.carry = 0
        self.error_signs = np.zeros(LANES, dtype=np.int64)
        self.partials = np.zeros(taps + 1 + FLOAT_TAPS, dtype=np.int64)


class DfeModel:
    """State after core edge `edge`; step() applies the next edge."""

    def __init__(self, taps=6):
        if not 5 <= taps <= 8:
            raise ValueError("FFE_TAPS must be 5 to 8")
        self.taps = taps
        self.weights = taps + 1 + FLOAT_TAPS
        self.edge = 0
        lanes = np.arange(LANES)
        self.ffe_index = PREVIOUS_LANES + lanes[:, None] - np.arange(taps)[None, :]
        self.lane_index = lanes

        # Reset tree
        self.reset_south_n = 0
        self.reset_top_n = 0
        self.reset_tile_n = 0

        # AXI slave and axi-domain registers
        self.awready = 0
        self.bvalid = 0
        self.bresp = 0
        self.arready = 0
        self.rvalid = 0
        self.rdata = 0
        self.rresp = 0
        self.config = dict(DEFAULT_CONFIG)
        self.start_weights = default_weights(taps)
        self.start_delays = default_delays()
        self.core_request = None

        # Core control state
        self.live_weights = default_weights(taps)
        self.live_delays = default_delays()
        self.pending_weights = [None] * self.weights
        self.pending_delays = [None] * FLOAT_TAPS
        self.accumulators = [0] * self.weights
        self.discard = [0] * FLOAT_TAPS
        self.hold = [0] * FLOAT_TAPS
        self.block = 0
        self.start_pending = False
        self.search_busy = False
        self.search_start = 0
        self.capture_decisions = np.zeros((CAPTURE_WORDS, LANES), dtype=np.int64)
        self.capture_errors = np.zeros((CAPTURE_WORDS, LANES), dtype=np.int64)
        self.searches_ended = 0
        self.moves = 0
        self.search_result = 0

        # Datapath
        self.sample_q = np.zeros(LANES, dtype=np.int64)
        self.previous_q = np.zeros(PREVIOUS_LANES, dtype=np.int64)
        self.pipe = [Vector(0, taps) for _ in range(9)]
        self.valid = [0] * 6
        self.tile_valid = [0] * 8
        self.decision_valid = 0
        self.decision_data = 0
        self.decision_q = np.zeros(LANES, dtype=np.int64)
        self.history = [np.zeros(LANES, dtype=np.int64) for _ in range(4)]

        # Observation for the case generator, with floating-tap sums that ignore discards
        self.events = []
        self.stats = {}
        self.shadow_accumulators = [0] * FLOAT_TAPS

    # ------------------------------------------------------------------
    # Outputs held after the current edge
    # ------------------------------------------------------------------

    def core_in_reset(self):
        return int(not (self.reset_south_n and self.reset_top_n and self.reset_tile_n))

    def outputs(self):
        return {
            "decision_valid": self.decision_valid,
            "decision_data": self.decision_data,
            "awready": self.awready,
            "wready": self.awready,
            "bvalid": self.bvalid,
            "bresp": self.bresp,
            "arready": self.arready,
            "rvalid": self.rvalid,
            "rdata": self.rdata,
            "rresp": self.rresp,
        }

    def next_boundary(self):
        return self.edge + BLOCK_CYCLES - self.block

    # ------------------------------------------------------------------
    # Register map
    # ------------------------------------------------------------------

    def register_kind(self, address):
        offset = address & 0xFFC
        if offset == REG_ID:
            return ("id", None)
        if offset == REG_STATUS:
            return ("status", None)
        if offset == REG_CTRL:
            return ("ctrl", None)
        if offset == REG_LMS_STEP:
            return ("lms_step", None)
        if offset == REG_DATA_LEVEL:
            return ("data_level", None)
        if REG_THRESHOLD0 <= offset <= REG_THRESHOLD0 + 8:
            return ("threshold", (offset - REG_THRESHOLD0) // 4)
        if offset == REG_IDLE_THRESHOLD:
            return ("idle_threshold", None)
        if offset == REG_SEARCH_HOLD:
            return ("search_hold", None)
        if offset == REG_SEARCH_CTRL:
            return ("search_ctrl", None)
        if offset == REG_SEARCH_RESULT:
            return ("search_result", None)
        if REG_FFE_WEIGHT0 <= offset < REG_FFE_WEIGHT0 + 4 * self.taps:
            return ("weight", (offset - REG_FFE_WEIGHT0) // 4)
        if offset == REG_FIRST_TAP:
            return ("weight", self.taps)
        if REG_FLOAT_WEIGHT0 <= offset < REG_FLOAT_WEIGHT0 + 4 * FLOAT_TAPS:
            return ("weight", self.taps + 1 + (offset - REG_FLOAT_WEIGHT0) // 4)
        if REG_FLOAT_DELAY0 <= offset < REG_FLOAT_DELAY0 + 4 * FLOAT_TAPS:
            return ("delay", (offset - REG_FLOAT_DELAY0) // 4)
        return (None, None)

    def read_register(self, address):
        kind, index = self.register_kind(address)
        config = self.config
        if kind is None:
            return 0, SLVERR
        if kind == "id":
            value = (0x0DFE01 << 8) | self.taps
        elif kind == "status":
            value = self.core_in_reset()
        elif kind == "ctrl":
            value = config["ctrl"]
        elif kind == "lms_step":
            value = config["lms_step"]
        elif kind == "data_level":
            value = config["data_level"]
        elif kind == "threshold":
            value = config["threshold"][index]
        elif kind == "idle_threshold":
            value = config["idle_threshold"]
        elif kind == "search_hold":
            value = config["search_hold"]
        elif kind == "search_ctrl":
            value = int(self.search_busy) | (self.searches_ended << 8) | (self.moves << 16)
        elif kind == "search_result":
            value = self.search_result
        elif kind == "weight":
            value = self.live_weights[index]
        else:
            value = self.live_delays[index]
        return value & 0xFFFFFFFF, OKAY

    def write_register(self, address, data, config, start_weights, start_delays):
        """Returns the response and the request passed to the core at the next edge."""
        kind, index = self.register_kind(address)
        if kind is None or kind in ("id", "status", "search_result"):
            return SLVERR, None
        core_register = kind in ("search_ctrl", "weight", "delay")
        if core_register and self.core_in_reset():
            return SLVERR, None
        if kind == "delay" and not DELAY_MIN <= (data & 0x1FF) <= DELAY_MAX:
            return SLVERR, None
        if kind == "ctrl":
            config["ctrl"] = data & 0xF
        elif kind == "lms_step":
            config["lms_step"] = data & 0xFFFF
        elif kind == "data_level":
            config["data_level"] = signed(data, 10)
        elif kind == "threshold":
            threshold = list(config["threshold"])
            threshold[index] = signed(data, 10)
            config["threshold"] = tuple(threshold)
        elif kind == "idle_threshold":
            config["idle_threshold"] = data & 0xFF
        elif kind == "search_hold":
            config["search_hold"] = data & 0xFFFF
        elif kind == "search_ctrl":
            return OKAY, ("start",) if data & 1 else None
        elif kind == "weight":
            start_weights[index] = signed(data, 16)
            return OKAY, ("weight", index, start_weights[index])
        else:
            start_delays[index] = data & 0x1FF
            return OKAY, ("delay", index, start_delays[index])
        return OKAY, None

    # ------------------------------------------------------------------
    # One core edge
    # ------------------------------------------------------------------

    def step(self, rst_n, aresetn, awvalid, awaddr, wvalid, wdata, bready,
             arvalid, araddr, rready, sample):
        edge = self.edge + 1
        taps = self.taps
        top_reset = not self.reset_top_n
        tile_reset = not self.reset_tile_n

        # AXI slave and configuration
        awready = self.awready
        bvalid = self.bvalid
        bresp = self.bresp
        arready = self.arready
        rvalid = self.rvalid
        rdata = self.rdata
        rresp = self.rresp
        config = self.config
        start_weights = self.start_weights
        start_delays = self.start_delays
        core_request = self.core_request
        if edge % 2 == 0:
            core_request = None
            if not aresetn:
                awready = bvalid = bresp = arready = rvalid = rdata = rresp = 0
                config = dict(DEFAULT_CONFIG)
                start_weights = default_weights(taps)
                start_delays = default_delays()
                self.events.append(("axi_reset", edge))
            else:
                if self.arready and arvalid:
                    rdata, rresp = self.read_register(araddr)
                    rvalid = 1
                    self.events.append(("read", edge, araddr, rdata, rresp))
                elif self.rvalid and rready:
                    rvalid = 0
                arready = int(bool(arvalid) and not self.arready and not self.rvalid)
                if self.awready and awvalid and wvalid:
                    config = dict(config)
                    start_weights = list(start_weights)
                    start_delays = list(start_delays)
                    bresp, core_request = self.write_register(awaddr, wdata, config,
                                                              start_weights, start_delays)
                    bvalid = 1
                    self.events.append(("write", edge, awaddr, wdata, bresp))
                elif self.bvalid and bready:
                    bvalid = 0
                awready = int(bool(awvalid) and bool(wvalid) and not self.awready
                              and not self.bvalid)

        # Core control
        live_weights = list(self.live_weights)
        live_delays = list(self.live_delays)
        pending_weights = list(self.pending_weights)
        pending_delays = list(self.pending_delays)
        accumulators = list(self.accumulators)
        discard = list(self.discard)
        hold = list(self.hold)
        start_pending = self.start_pending
        search_busy = self.search_busy
        search_start = self.search_start
        searches_ended = self.searches_ended
        moves = self.moves
        search_result = self.search_result
        boundary = False
        changed = [False] * FLOAT_TAPS
        contribution = self.pipe[7].partials
        shadow = list(self.shadow_accumulators)
        if top_reset:
            live_weights = list(self.start_weights)
            live_delays = list(self.start_delays)
            pending_weights = [None] * self.weights
            pending_delays = [None] * FLOAT_TAPS
            accumulators = [0] * self.weights
            discard = [0] * FLOAT_TAPS
            hold = [0] * FLOAT_TAPS
            block = 0
            start_pending = False
            search_busy = False
            search_start = 0
            searches_ended = 0
            moves = 0
            search_result = 0
            shadow = [0] * FLOAT_TAPS
            self.events.append(("core_reset", edge))
        else:
            boundary = self.block == 15
            block = (self.block + 1) & 15
            if boundary:
                moved_tap = None
                if (self.search_busy and not self.start_pending
                        and edge == self.search_start + SEARCH_CYCLES):
                    offset, magnitude, moved_tap, correlation = self.search_choice()
                    moved = moved_tap is not None
                    search_result = (offset | (magnitude << 8) | ((moved_tap or 0) << 24)
                                     | (int(moved) << 26) | (1 << 27))
                    searches_ended = (searches_ended + 1) & 0xFF
                    moves = (moves + int(moved)) & 0xFF
                    self.events.append(("search_end", edge, offset, magnitude, moved_tap,
                                        correlation, list(self.live_delays)))
                    if self.config["ctrl"] & 8:
                        search_start = edge
                        self.events.append(("search_start", edge))
                    else:
                        search_busy = False
                elif self.start_pending:
                    search_start = edge
                    start_pending = False
                    self.events.append(("search_start", edge))

                # Delays
                for tap in range(FLOAT_TAPS):
                    if self.pending_delays[tap] is not None:
                        if self.pending_delays[tap] == self.live_delays[tap]:
                            self.events.append(("delay_rewrite", edge, tap))
                        live_delays[tap] = self.pending_delays[tap]
                        pending_delays[tap] = None
                        changed[tap] = True
                    elif tap == moved_tap:
                        live_delays[tap] = DELAY_MIN + offset
                        changed[tap] = True

                # Weights
                ctrl = self.config["ctrl"]
                step_ffe = self.config["lms_step"] & 0xFF
                step_dfe = (self.config["lms_step"] >> 8) & 0xFF
                for index in range(self.weights):
                    tap = index - taps - 1
                    if index < taps:
                        enabled, direction, step = ctrl & 1, -1, step_ffe
                    elif index == taps:
                        enabled, direction, step = ctrl & 2, 1, step_dfe
                    else:
                        enabled, direction, step = ctrl & 4, 1, step_dfe
                    if self.pending_weights[index] is not None:
                        live_weights[index] = self.pending_weights[index]
                        pending_weights[index] = None
                    elif tap >= 0 and changed[tap]:
                        live_weights[index] = 0
                    elif enabled:
                        live_weights[index] = lms_move(self.live_weights[index],
                                                       self.accumulators[index], direction, step)

                # Hold counters
                for tap in range(FLOAT_TAPS):
                    if changed[tap]:
                        hold[tap] = self.config["search_hold"]
                    elif self.hold[tap]:
                        hold[tap] = self.hold[tap] - 1
                self.events.append(("boundary", edge, list(self.accumulators),
                                    list(self.shadow_accumulators), changed))

            # Software writes reach the core one edge after the handshake
            if edge % 2 == 1 and self.core_request is not None:
                request = self.core_request
                if request[0] == "weight":
                    pending_weights[request[1]] = request[2]
                elif request[0] == "delay":
                    pending_delays[request[1]] = request[2]
                elif not self.search_busy:
                    start_pending = True
                    search_busy = True
                else:
                    self.events.append(("start_ignored", edge))

            # Accumulators and discard windows
            for index in range(self.weights):
                base = 0 if boundary else self.accumulators[index]
                value = int(contribution[index])
                tap = index - taps - 1
                if tap >= 0:
                    shadow[tap] = (0 if boundary else self.shadow_accumulators[tap]) + value
                    if changed[tap] or self.discard[tap]:
                        value = 0
                accumulators[index] = base + value
            for tap in range(FLOAT_TAPS):
                discard[tap] = 7 if changed[tap] else max(self.discard[tap] - 1, 0)

            # Capture of a running search
            captured = self.pipe[7]
            word = captured.edge - self.search_start - 1
            if self.search_busy and not self.start_pending and 0 <= word < CAPTURE_WORDS:
                self.capture_decisions[word] = captured.decisions
                self.capture_errors[word] = captured.error_signs

        # Datapath
        new_pipe = [None] + self.pipe[:8]
        tile_valid = [0] * 8
        valid = [0] * 6
        if not tile_reset:
            tile_valid = [0, 1] + self.tile_valid[1:7]
        if not top_reset:
            valid = [1] + self.valid[:5]

        # Edge t: sample_q and the previous-vector copy
        vector = Vector(edge, taps)
        sample_q = np.asarray(sample, dtype=np.int64)
        previous_q = self.sample_q[LANES - PREVIOUS_LANES:].copy()
        vector.window = np.concatenate([previous_q, sample_q])
        vector.ffe_codes = np.array([weight_code(w) for w in self.live_weights[:taps]],
                                    dtype=np.int64)
        vector.first_tap = weight_code(live_weights[taps])
        vector.float_codes = np.array([weight_code(w) for w in live_weights[taps + 1:]],
                                      dtype=np.int64)
        vector.delays = list(live_delays)
        vector.threshold = config["threshold"]
        vector.data_level = config["data_level"]
        new_pipe[0] = vector

        # Edge t+3: FFE result and rotated tap decisions
        vector = self.pipe[2]
        total = (vector.window[self.ffe_index] * vector.ffe_codes[None, :]).sum(axis=1)
        vector.ffe_out = round_ffe_array(total)
        self._note("ffe_sum", total)
        history = np.concatenate([self.history[3], self.history[2], self.history[1],
                                  self.history[0], self.decision_q])
        for tap in range(FLOAT_TAPS):
            offset = vector.delays[tap] - DELAY_MIN
            vector.tap_decisions[tap] = history[256 + self.lane_index - offset]

        # Edge t+4: floating terms and candidates
        vector = self.pipe[3]
        if tile_valid[4]:
            terms = (vector.float_codes[:, None] * (2 * vector.tap_decisions - 3)).sum(axis=0)
            vector.equalized = vector.ffe_out - terms
            self._note("equalized", vector.equalized)
            speculative = (vector.equalized[:, None]
                           - vector.first_tap * np.array([-3, -1, 1, 3])[None, :])
            candidates = np.zeros((LANES, 4), dtype=np.int64)
            for threshold in vector.threshold:
                candidates += speculative >= threshold
            vector.candidates = candidates
        else:
            vector.candidates = np.zeros((LANES, 4), dtype=np.int64)

        # Edge t+5: prefix resolution with the lane-63 carry
        vector = self.pipe[4]
        if top_reset:
            decision_q = np.zeros(LANES, dtype=np.int64)
            vector.carry = 0
        else:
            vector.carry = int(self.decision_q[LANES - 1])
            decision_q = np.array(resolve_chain(vector.candidates.tolist(), vector.carry),
                                  dtype=np.int64)
        vector.decisions = decision_q

        # Edge t+6: Gray-coded outputs
        if top_reset or not self.valid[5]:
            decision_valid = 0 if top_reset else self.valid[5]
            decision_data = 0
        else:
            decision_valid = 1
            codes = (self.decision_q ^ (self.decision_q >> 1)).tolist()
            decision_data = 0
            for lane in range(LANES - 1, -1, -1):
                decision_data = (decision_data << 2) | codes[lane]

        # Edge t+7: error signs and partial sums
        vector = self.pipe[6]
        if tile_valid[7]:
            decisions = vector.decisions
            before = np.concatenate([[vector.carry], decisions[:-1]])
            error = (vector.equalized - vector.first_tap * (2 * before - 3)
                     - vector.data_level * (2 * decisions - 3))
            negative = error < 0
            error_sign = np.where(negative, -1, 1)
            partials = np.zeros(self.weights, dtype=np.int64)
            samples = vector.window[self.ffe_index]
            partials[:taps] = (error_sign[:, None] * np.where(samples >= 0, 1, -1)).sum(axis=0)
            partials[taps] = (error_sign * np.where(before >= 2, 1, -1)).sum()
            partials[taps + 1:] = (error_sign[None, :]
                                   * np.where(vector.tap_decisions >= 2, 1, -1)).sum(axis=1)
            vector.error_signs = negative.astype(np.int64)
            vector.partials = partials
        else:
            vector.error_signs = np.zeros(LANES, dtype=np.int64)
            vector.partials = np.zeros(self.weights, dtype=np.int64)

        # History of five vectors
        if top_reset:
            history = [np.zeros(LANES, dtype=np.int64) for _ in range(4)]
        else:
            history = [self.decision_q] + self.history[:3]

        # Commit
        self.reset_tile_n = self.reset_top_n
        self.reset_top_n = self.reset_south_n
        self.reset_south_n = int(bool(rst_n))
        self.awready = awready
        self.bvalid = bvalid
        self.bresp = bresp
        self.arready = arready
        self.rvalid = rvalid
        self.rdata = rdata
        self.rresp = rresp
        self.config = config
        self.start_weights = start_weights
        self.start_delays = start_delays
        self.core_request = core_request
        self.live_weights = live_weights
        self.live_delays = live_delays
        self.pending_weights = pending_weights
        self.pending_delays = pending_delays
        self.accumulators = accumulators
        self.shadow_accumulators = shadow
        self.discard = discard
        self.hold = hold
        self.block = block
        self.start_pending = start_pending
        self.search_busy = search_busy
        if search_start != self.search_start or top_reset:
            self.capture_decisions = np.zeros((CAPTURE_WORDS, LANES), dtype=np.int64)
            self.capture_errors = np.zeros((CAPTURE_WORDS, LANES), dtype=np.int64)
        self.search_start = search_start
        self.searches_ended = searches_ended
        self.moves = moves
        self.search_result = search_result
        self.sample_q = sample_q
        self.previous_q = previous_q
        self.pipe = new_pipe
        self.valid = valid
        self.tile_valid = tile_valid
        self.decision_valid = decision_valid
        self.decision_data = decision_data
        self.decision_q = decision_q
        self.history = history
        self.edge = edge
        if boundary:
            self.events.append(("weights", edge, list(live_weights), list(live_delays)))

    def _note(self, name, values):
        low = int(values.min())
        high = int(values.max())
        old = self.stats.get(name)
        if old is None:
            self.stats[name] = [low, high]
        else:
            old[0] = min(old[0], low)
            old[1] = max(old[1], high)

    # ------------------------------------------------------------------
    # Delay search choice at the end boundary
    # ------------------------------------------------------------------

    def search_choice(self):
        correlation = correlate(self.capture_decisions, self.capture_errors)
        magnitude = np.abs(correlation)
        free = np.ones(256, dtype=bool)
        for delay in self.live_delays:
            free[delay - DELAY_MIN] = False
        masked = np.where(free, magnitude, -1)
        offset = int(np.argmax(masked))
        moved_tap = None
        for tap in range(FLOAT_TAPS):
            code = weight_code(self.live_weights[self.taps + 1 + tap])
            if (abs(code) < self.config["idle_threshold"] and self.hold[tap] == 0
                    and self.pending_delays[tap] is None):
                moved_tap = tap
                break
        return offset, int(magnitude[offset]), moved_tap, correlation
