# ============================================================================
# test_model.py
# Direct checks of the reference model formulas
# ============================================================================

import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dfe_model as dm


def idle_inputs(rst_n, aresetn, sample):
    return dict(rst_n=rst_n, aresetn=aresetn, awvalid=0, awaddr=0, wvalid=0, wdata=0,
                bready=0, arvalid=0, araddr=0, rready=0, sample=sample)


class Rounding(unittest.TestCase):

    def test_ties_away_from_zero(self):
        cases = {96: 2, -96: -2, 32: 1, -32: -1, 31: 0, -31: 0, 33: 1, -33: -1,
                 95: 1, -95: -1, 160: 3, -160: -3, 0: 0, 64: 1, -64: -1}
        for total, expected in cases.items():
            self.assertEqual(dm.round_ffe(total), expected, total)

    def test_array_matches_scalar(self):
        totals = np.arange(-20000, 20000, 7, dtype=np.int64)
        array = dm.round_ffe_array(totals)
        self.assertEqual(array.tolist(), [dm.round_ffe(int(t)) for t in totals])

    def test_saturation(self):
        self.assertEqual(dm.round_ffe(6 * 127 * 63), 255)
        self.assertEqual(dm.round_ffe(6 * -128 * 63), -256)
        self.assertEqual(dm.round_ffe(255 * 64 + 31), 255)
        self.assertEqual(dm.round_ffe(255 * 64 + 32), 255)
        self.assertEqual(dm.round_ffe(-256 * 64 - 31), -256)
        self.assertEqual(dm.round_ffe(-256 * 64 - 32), -256)
        self.assertEqual(dm.round_ffe(254 * 64 + 32), 255)


class Coding(unittest.TestCase):

    def test_gray_map(self):
        self.assertEqual([dm.gray(index) for index in range(4)], [0b00, 0b01, 0b11, 0b10])

    def test_levels(self):
        self.assertEqual([dm.level(index) for index in range(4)], [-3, -1, 1, 3])

    def test_sign_extension(self):
        self.assertEqual(dm.signed(0x3E0, 10), -32)
        self.assertEqual(dm.signed(0x123403E0, 10), -32)
        self.assertEqual(dm.signed(0x8000, 16), -32768)
        self.assertEqual(dm.weight_code(-1), -1)
        self.assertEqual(dm.weight_code(0x4000), 64)


class Lms(unittest.TestCase):

    def test_moves_and_saturation(self):
        self.assertEqual(dm.lms_move(100, 0, 1, 16), 100)
        self.assertEqual(dm.lms_move(100, 5, 1, 16), 116)
        self.assertEqual(dm.lms_move(100, 5, -1, 16), 84)
        self.assertEqual(dm.lms_move(100, -1, -1, 16), 116)
        self.assertEqual(dm.lms_move(32767 - 10, 3, 1, 255), 32767)
        self.assertEqual(dm.lms_move(-32768 + 3, 3, -1, 255), -32768)


class Correlation(unittest.TestCase):

    def test_constant_capture(self):
        decisions = np.full((256, 64), 3)
        errors = np.zeros((256, 64))
        self.assertTrue((dm.correlate(decisions, errors) == 15936).all())
        self.assertTrue((dm.correlate(decisions, 1 - errors) == -15936).all())

    def test_single_reflection(self):
        rng = np.random.RandomState(3)
        decisions = rng.randint(0, 4, size=256 * 64)
        offset = 37
        errors = np.zeros(256 * 64, dtype=np.int64)
        for symbol in range(192 + offset, 256 * 64):
            errors[symbol] = 1 if decisions[symbol - 192 - offset] < 2 else 0
        result = dm.correlate(decisions.reshape(256, 64), errors.reshape(256, 64))
        self.assertEqual(result[offset], 15936)
        self.assertLess(np.abs(np.delete(result, offset)).max(), 1000)

    def test_hand_window(self):
        # Every term is -1 except where symbol 448 (error -) or decision 251 (+) enters
        decisions = np.zeros(256 * 64, dtype=np.int64)
        errors = np.zeros(256 * 64, dtype=np.int64)
        errors[448] = 1
        decisions[448 - 192 - 5] = 2
        result = dm.correlate(decisions.reshape(256, 64), errors.reshape(256, 64))
        self.assertEqual(result[5], -15936)
        self.assertEqual(result[6], -15932)
        self.assertEqual(result[0], -15934)


class ResetTree(unittest.TestCase):

    def test_one_cycle_pulse_flag(self):
        model = dm.DfeModel(6)
        zero = np.zeros(64, dtype=np.int64)
        for _ in range(20):
            model.step(**idle_inputs(1, 1, zero))
        flags = []
        for line in range(10):
            model.step(**idle_inputs(0 if line == 2 else 1, 1, zero))
            flags.append(model.core_in_reset())
        self.assertEqual(flags, [0, 0, 1, 1, 1, 0, 0, 0, 0, 0])


class Timing(unittest.TestCase):
    """Edges that the specification states in words."""

    def released_model(self):
        model = dm.DfeModel(6)
        zero = np.zeros(64, dtype=np.int64)
        for line in range(12):
            model.step(**idle_inputs(0, 0, zero))
        return model, zero

    def test_first_boundary_and_first_decisions(self):
        model, zero = self.released_model()
        release = 13
        boundaries = []
        first_valid = None
        for _ in range(40):
            model.step(**idle_inputs(1, 1, zero))
            if any(e[0] == "boundary" and e[1] == model.edge for e in model.events):
                boundaries.append(model.edge)
            if first_valid is None and model.decision_valid:
                first_valid = model.edge
        self.assertEqual(boundaries[:2], [release + 17, release + 33])
        self.assertEqual(first_valid, release + 8)

    def write_applied_at(self, handshake_edge):
        model, zero = self.released_model()
        inputs = idle_inputs(1, 1, zero)
        applied = None
        while model.edge < 80:
            edge = model.edge + 1
            drive = dict(inputs)
            if handshake_edge - 4 < edge <= handshake_edge:
                drive.update(awvalid=1, wvalid=1, awaddr=0x060, wdata=0x0500, bready=1)
            model.step(**drive)
            if applied is None and model.live_weights[6] == 0x0500:
                applied = model.edge
        return applied

    def test_write_applied_at_boundary(self):
        # Boundaries at 30, 46 and 62; a handshake at E is applied at the first one >= E+2
        self.assertEqual(self.write_applied_at(28), 30)
        self.assertEqual(self.write_applied_at(30), 46)
        self.assertEqual(self.write_applied_at(44), 46)


class Datapath(unittest.TestCase):
    """The cycle model against a direct per-symbol evaluation of the formulas."""

    def run_reference(self, taps):
        rng = np.random.RandomState(10 + taps)
        vectors = 120
        samples = rng.randint(-64, 64, size=(vectors, 64))
        samples[:14] = 0
        codes = rng.randint(-40, 41, size=taps)
        codes[0] = 70
        first_tap = 9
        float_codes = [5, -7, 3, -4]
        delays = [192, 193, 447, 256]
        thresholds = (-40, 3, 44)

        model = dm.DfeModel(taps)
        model.start_weights = ([int(c) << 8 for c in codes] + [first_tap << 8]
                               + [w << 8 for w in float_codes])
        model.start_delays = list(delays)
        outputs = []
        for line in range(vectors):
            outputs.append(model.outputs())
            level = 0 if line < 12 else 1
            model.step(**idle_inputs(level, level, samples[line]))
            if line < 12:
                model.config["threshold"] = thresholds
                model.start_weights = ([int(c) << 8 for c in codes] + [first_tap << 8]
                                       + [w << 8 for w in float_codes])
                model.start_delays = list(delays)

        symbols = samples.reshape(-1)
        decisions = np.zeros(symbols.size, dtype=np.int64)
        first = 14 * 64
        for n in range(first, symbols.size):
            total = sum(int(codes[k]) * int(symbols[n - k]) for k in range(taps))
            y = dm.round_ffe(total)
            z = y - sum(float_codes[t] * dm.level(decisions[n - delays[t]]) for t in range(4))
            u = z - first_tap * dm.level(decisions[n - 1])
            decisions[n] = sum(u >= th for th in thresholds)

        checked = 0
        for line in range(21, vectors):
            self.assertEqual(outputs[line]["decision_valid"], 1)
            data = outputs[line]["decision_data"]
            vector = line - 7
            for lane in range(64):
                expected = dm.gray(int(decisions[64 * vector + lane]))
                self.assertEqual((data >> (2 * lane)) & 3, expected, (taps, line, lane))
                checked += 1
        self.assertGreater(checked, 6000)

    def test_five_taps(self):
        self.run_reference(5)

    def test_six_taps(self):
        self.run_reference(6)

    def test_eight_taps(self):
        self.run_reference(8)


if __name__ == "__main__":
    unittest.main()
