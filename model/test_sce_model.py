#!/usr/bin/env python3
import sys
import unittest
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import sce_model as model
from sce_model import Chunk, Layer


def counting_chunk(count, first=1):
    return Chunk((1 << count) - 1, tuple(range(first, first + count)))


def hex_beats(chunk):
    return [f"{word:032x}" for word in model.chunk_beats(chunk)]


class Framing(unittest.TestCase):

    def test_empty_chunk(self):
        self.assertEqual(hex_beats(Chunk.empty()), ["0" * 32])

    def test_twelve_values_one_beat(self):
        self.assertEqual(hex_beats(counting_chunk(12)), ["0c0b0a09080706050403020100000fff"])

    def test_thirteen_values_two_beats(self):
        self.assertEqual(hex_beats(counting_chunk(13)), [
            "0c0b0a09080706050403020100001fff",
            "0" * 30 + "0d",
        ])

    def test_twenty_eight_values_two_beats(self):
        self.assertEqual(hex_beats(counting_chunk(28)), [
            "0c0b0a0908070605040302010fffffff",
            "1c1b1a191817161514131211100f0e0d",
        ])

    def test_twenty_nine_values_three_beats(self):
        beats = hex_beats(counting_chunk(29))
        self.assertEqual(len(beats), 3)
        self.assertEqual(beats[0], "0c0b0a0908070605040302011fffffff")
        self.assertEqual(beats[2], "0" * 30 + "1d")

    def test_full_chunk_negative_values(self):
        chunk = Chunk(0xFFFFFFFF, tuple(-(index + 1) for index in range(32)))
        self.assertEqual(hex_beats(chunk), [
            "f4f5f6f7f8f9fafbfcfdfeffffffffff",
            "e4e5e6e7e8e9eaebecedeeeff0f1f2f3",
            "0" * 24 + "e0e1e2e3",
        ])

    def test_scattered_mask(self):
        self.assertEqual(hex_beats(Chunk(0x80000001, (5, -6))), ["0" * 20 + "fa05" + "80000001"])

    def test_tlast_per_group(self):
        chunks = [counting_chunk(12), counting_chunk(13), Chunk.empty(), counting_chunk(29)]
        beats = model.frame(chunks, 2)
        self.assertEqual([last for last, _ in beats], [0, 0, 1, 0, 0, 0, 1])

    def test_round_trip(self):
        chunks = [counting_chunk(12), counting_chunk(13), Chunk.empty(), Chunk(0xFFFFFFFF, tuple([-128] * 32))]
        decoded, frame_error = model.unframe(model.frame(chunks, 2), 4, 2)
        self.assertEqual(decoded, chunks)
        self.assertFalse(frame_error)

    def test_misplaced_tlast(self):
        chunks = [counting_chunk(13), counting_chunk(3)]
        beats = model.frame(chunks, 2)
        moved = [(1, beats[0][1])] + [(0, word) for _, word in beats[1:]]
        decoded, frame_error = model.unframe(moved, 2, 2)
        self.assertEqual(decoded, chunks)
        self.assertTrue(frame_error)

    def test_missing_tlast(self):
        beats = [(0, word) for _, word in model.frame([counting_chunk(5)], 1)]
        self.assertTrue(model.unframe(beats, 1, 1)[1])

    def test_short_stream_fails(self):
        beats = model.frame([counting_chunk(29)], 1)[:2]
        with self.assertRaises(ValueError):
            model.unframe(beats, 1, 1)

    def test_beat_line(self):
        line = "1" + "0" * 20 + "fa05" + "80000001"
        self.assertEqual(model.beat_line(model.parse_beat_line(line)), line)


class WeightRule(unittest.TestCase):

    def test_thirteen_values_truncated(self):
        chunk = Chunk(0x0001FFF0, tuple(range(1, 14)))
        kept, overflow = model.limit_weight(chunk)
        self.assertEqual(kept, Chunk(0x00000FF0, (1, 2, 3, 4, 5, 6, 7, 8)))
        self.assertTrue(overflow)

    def test_scattered_ten_values(self):
        chunk = Chunk(0x800001FF, tuple(range(-5, 5)))
        kept, overflow = model.limit_weight(chunk)
        self.assertEqual(kept, Chunk(0x000000FF, (-5, -4, -3, -2, -1, 0, 1, 2)))
        self.assertTrue(overflow)

    def test_eight_values_kept(self):
        chunk = Chunk(0x8040201F, (1, 2, 3, 4, 5, 6, 7, 8))
        self.assertEqual(model.limit_weight(chunk), (chunk, False))

    def test_over_eight_keeps_framing(self):
        chunks = [Chunk(0x1FFF, tuple([1] * 13)), counting_chunk(2)]
        beats = model.frame(chunks, 2)
        self.assertEqual(len(beats), 3)
        decoded, frame_error = model.unframe(beats, 2, 2)
        self.assertEqual(decoded[1], counting_chunk(2))
        self.assertFalse(frame_error)


class Accumulate(unittest.TestCase):

    act = Chunk(0b1011_0110, (10, 20, 30, 40, 50))
    wgt = Chunk(0b10_1010_0100, (1, 2, 3, 4))

    def test_pairing_order(self):
        self.assertEqual(model.match_pairs(self.act.mask, self.wgt.mask), [(2, 5), (7,)])

    def test_prefix_indexing(self):
        self.assertEqual([model.value_at(self.act, channel) for channel in (2, 5, 7)], [20, 40, 50])
        self.assertEqual([model.value_at(self.wgt, channel) for channel in (2, 5, 7)], [1, 2, 3])

    def test_step_sum(self):
        self.assertEqual(model.accumulate_step(0, self.act, self.wgt), (250, False))

    def test_pair_sum_at_full_width(self):
        act = Chunk(0b11, (-128, -128))
        wgt = Chunk(0b11, (-128, 127))
        self.assertEqual(model.accumulate_step(model.ACC_MAX - 10000, act, wgt), (8378735, False))
        self.assertEqual(model.accumulate_step(model.ACC_MAX - 100, act, wgt), (model.ACC_MAX, True))

    def test_clip_each_pair(self):
        act = Chunk(0b111, (-128, -128, 1))
        wgt = Chunk(0b111, (-128, -128, -1))
        self.assertEqual(model.accumulate_step(model.ACC_MAX - 20000, act, wgt), (8388606, True))

    def test_negative_clip(self):
        act = Chunk(0b11, (-128, 127))
        wgt = Chunk(0b11, (127, 127))
        self.assertEqual(model.accumulate_step(model.ACC_MIN + 5, act, wgt), (model.ACC_MIN, True))

    def test_full_pass_saturates(self):
        act = Chunk(0xFFFFFFFF, tuple([-128] * 32))
        wgt = Chunk(0x0F0000F0, tuple([-128] * 8))
        acc = 0
        clipped = False
        for _ in range(64):
            acc, saturated = model.accumulate_step(acc, act, wgt)
            clipped |= saturated
        self.assertEqual((acc, clipped), (8388607, True))

    def test_unlimited_weight_refused(self):
        with self.assertRaises(ValueError):
            model.accumulate_step(0, self.act, Chunk(0x1FF, tuple([1] * 9)))


class Requant(unittest.TestCase):

    def test_shift_zero(self):
        self.assertEqual(model.round_shift(15, 0), 15)
        self.assertEqual(model.requantize(5, 3, 0, 0), 15)

    def test_shift_one_rounds_half_up(self):
        self.assertEqual([model.round_shift(value, 1) for value in (3, 2, 1, -1, -3, -5)], [2, 1, 1, 0, -1, -2])

    def test_shift_three(self):
        self.assertEqual(model.round_shift(100, 3), 13)
        self.assertEqual(model.round_shift(-100, 3), -12)

    def test_negative_is_relu_zero(self):
        self.assertEqual(model.requantize(-3, 1, 1, 0), 0)
        self.assertEqual(model.requantize(-1000, 1, 0, 0), 0)

    def test_clamp(self):
        self.assertEqual(model.requantize(1000, 1, 0, 0), 127)
        self.assertEqual(model.requantize(model.ACC_MAX, 65535, 31, 0), 127)

    def test_threshold(self):
        self.assertEqual(model.requantize(10, 1, 0, 11), 0)
        self.assertEqual(model.requantize(10, 1, 0, 10), 10)
        self.assertEqual(model.requantize(21, 1, 1, 11), 11)


class Timing(unittest.TestCase):

    def test_issue_interval(self):
        self.assertEqual([model.issue_interval(m, 8, False) for m in range(9)], [3, 3, 3, 3, 3, 3, 3, 4, 4])

    def test_short_pass(self):
        self.assertEqual([model.issue_interval(m, 8, True) for m in (0, 6, 8)], [4, 4, 4])
        self.assertEqual(model.issue_interval(2, 9, True), 5)
        self.assertEqual(model.issue_interval(2, 10, True), 5)


class Layers(unittest.TestCase):

    def test_derived(self):
        layer = Layer(in_width=12, in_chunks=2, kernel=3, stride=2, out_rows=3)
        self.assertEqual((layer.out_width, layer.in_rows, layer.steps_per_pass, layer.slots), (5, 7, 18, 5))
        self.assertEqual(layer.weight_chunks(8), 72)
        self.assertEqual(layer.weight_index(1, 2, 0, 1), 31)
        self.assertEqual(layer.problems(8), [])

    def test_illegal(self):
        self.assertTrue(Layer(in_width=26, in_chunks=2, kernel=3, stride=2, out_rows=1).problems(8))
        self.assertTrue(Layer(in_width=4, in_chunks=8, kernel=3, stride=1, out_rows=1).problems(8))
        self.assertTrue(Layer(in_width=4, in_chunks=1, kernel=2, stride=1, out_rows=1).problems(8))
        self.assertTrue(Layer(in_width=2, in_chunks=1, kernel=3, stride=1, out_rows=1).problems(8))
        self.assertTrue(Layer(in_width=4, in_chunks=1, kernel=3, stride=3, out_rows=1).problems(8))
        self.assertTrue(Layer(in_width=4, in_chunks=1, kernel=1, stride=1, out_rows=0).problems(8))
        self.assertTrue(Layer(in_width=4, in_chunks=0, kernel=1, stride=1, out_rows=1).problems(8))
        self.assertTrue(Layer(in_width=2, in_chunks=64, kernel=1, stride=2, out_rows=1).problems(8))
        self.assertEqual(Layer(in_width=2, in_chunks=64, kernel=1, stride=1, out_rows=1).problems(8), [])
        with self.assertRaises(ValueError):
            Layer(in_width=4, in_chunks=1, kernel=1, stride=1, out_rows=1).check(7)


def empty_weights(layer, lanes):
    return [[Chunk.empty() for _ in range(lanes)] for _ in range(layer.weight_chunks(lanes))]


class Jobs(unittest.TestCase):

    def test_one_by_one_single_chunk(self):
        layer = Layer(in_width=1, in_chunks=1, kernel=1, stride=1, out_rows=1, scale=3, shift=1, threshold=8)
        act_rows = [[Chunk(0x0000000F, (1, -2, 3, -4))]]
        weights = empty_weights(layer, 8)
        weights[0][0] = Chunk(0x1, (5,))
        weights[0][1] = Chunk(0x6, (10, 10))
        weights[1][3] = Chunk(0xF, (1, 1, 1, 1))
        weights[3][7] = Chunk(0x8, (-30,))
        result = model.run_streams(layer, 8, model.activation_beats(layer, act_rows), model.weight_beats(weights))
        self.assertEqual(result.accumulators[0][0][0][:2], [5, 10])
        self.assertEqual(result.accumulators[0][0][1][3], -2)
        self.assertEqual(result.accumulators[0][0][3][7], 120)
        self.assertEqual(result.outputs, [[Chunk(0x80000003, (8, 15, 127))]])
        self.assertEqual([model.beat_line(beat) for beat in model.output_beats(result)],
                         ["1" + "0" * 18 + "7f0f08" + "80000003"])
        self.assertEqual((result.errors, result.matched_macs, result.steps, result.min_cycles), (0, 8, 4, 16))

    def test_strided_tap_mapping(self):
        layer = Layer(in_width=5, in_chunks=1, kernel=3, stride=2, out_rows=2)
        act_rows = [[Chunk.empty() for _ in range(5)] for _ in range(5)]
        act_rows[3][4] = Chunk(0x1, (2,))
        weights = empty_weights(layer, 8)
        for ky in range(3):
            for kx in range(3):
                weights[layer.weight_index(0, ky, kx, 0)][0] = Chunk(0x1, (ky * 3 + kx + 1,))
        result = model.run_job(layer, 8, act_rows, weights)
        expected = [[Chunk.empty(), Chunk.empty()], [Chunk.empty(), Chunk(0x1, (12,))]]
        self.assertEqual(result.outputs, expected)
        self.assertEqual((result.matched_macs, result.steps, result.min_cycles), (1, 144, 432))

    def test_discarded_channels_counted(self):
        layer = Layer(in_width=1, in_chunks=1, kernel=1, stride=1, out_rows=1)
        act_rows = [[Chunk(0x7, (1, 1, 1))]]
        weights = empty_weights(layer, 9)
        weights[3][8] = Chunk(0x7, (1, 1, 1))
        result = model.run_job(layer, 9, act_rows, weights)
        self.assertEqual(result.outputs, [[Chunk.empty()]])
        self.assertEqual((result.matched_macs, result.steps, result.min_cycles), (3, 4, 20))

    def test_overflow_sets_error(self):
        layer = Layer(in_width=1, in_chunks=1, kernel=1, stride=1, out_rows=1)
        act_rows = [[Chunk(0xFFFFFFFF, tuple([1] * 32))]]
        weights = empty_weights(layer, 8)
        weights[0][0] = Chunk(0xFFFFFFFF, tuple([1] * 32))
        result = model.run_streams(layer, 8, model.activation_beats(layer, act_rows), model.weight_beats(weights))
        self.assertEqual(result.errors, model.WGT_OVERFLOW)
        self.assertEqual(result.outputs[0][0], Chunk(0x1, (8,)))
        self.assertEqual(result.matched_macs, 8)

    def test_frame_errors(self):
        layer = Layer(in_width=2, in_chunks=1, kernel=1, stride=1, out_rows=1)
        act_rows = [[counting_chunk(3), counting_chunk(3)]]
        weights = empty_weights(layer, 8)
        act = model.activation_beats(layer, act_rows)
        wgt = model.weight_beats(weights)
        act[0] = (1, act[0][1])
        wgt[-1] = (0, wgt[-1][1])
        result = model.run_streams(layer, 8, act, wgt)
        self.assertEqual(result.errors, model.ACT_FRAME | model.WGT_FRAME)


if __name__ == "__main__":
    unittest.main()
