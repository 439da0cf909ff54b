import random
import unittest

from support import load_tests_for

import page_format as fmt


def load_tests(loader, tests, pattern):
    return load_tests_for(tests)


class RoundTrip(unittest.TestCase):
    def check(self, data):
        page = fmt.compress(data)
        self.assertLessEqual(len(page), fmt.MAX_CLEN)
        result = fmt.decode(page)
        self.assertEqual(result.status, fmt.STATUS_GOOD, result.error)
        self.assertEqual(result.data, data)
        self.assertEqual(result.input_used, len(page))

    def test_every_kind(self):
        for kind in fmt.PAGE_KINDS:
            for seed in range(40):
                with self.subTest(kind=kind, seed=seed):
                    self.check(fmt.page_data(kind, seed))

    def test_random_bytes_and_runs(self):
        rng = random.Random(7)
        for _ in range(200):
            data = bytearray()
            while len(data) < fmt.PAGE_BYTES:
                data += bytes([rng.randrange(4)]) * rng.randrange(1, 90)
            self.check(bytes(data[:fmt.PAGE_BYTES]))

    def test_short_window_and_matches(self):
        data = fmt.page_data("text", 3)
        for max_match, window in ((4, 4095), (18, 16), (19, 270), (300, 1)):
            with self.subTest(max_match=max_match, window=window):
                page = fmt.compress(data, max_match=max_match, window=window)
                self.assertEqual(fmt.decode(page).data, data)

    def test_length_extensions(self):
        # counts of 14, 15, 269 and 270 sit on each side of an extension byte boundary
        for count in (14, 15, 16, 269, 270, 271, 524, 525):
            data = bytes(range(256)) * 16
            head = data[:count]
            rest = fmt.PAGE_BYTES - count
            sequences = [fmt.Sequence(head, count, rest - 1), fmt.Sequence(data[-1:])]
            page = fmt.encode_sequences(sequences)
            expected = bytearray(head)
            while len(expected) < fmt.PAGE_BYTES - 1:
                expected.append(expected[-count])
            expected += data[-1:]
            with self.subTest(count=count):
                self.assertEqual(fmt.decode(page).data, bytes(expected))

    def test_overlapping_match(self):
        page = fmt.encode_sequences([fmt.Sequence(b"ab", 2, 4092), fmt.Sequence(b"z" * 2)])
        self.assertEqual(fmt.decode(page).data, b"ab" * 2047 + b"zz")

    def test_bytes_past_clen_are_ignored(self):
        page, data = fmt.make_page("mixed", 5)
        padded = page + bytes((255,)) * (64 - len(page) % 64)
        result = fmt.decode(padded, len(page))
        self.assertEqual(result.status, fmt.STATUS_GOOD)
        self.assertEqual(result.data, data)


class Errors(unittest.TestCase):
    expected_offsets = {
        "clen": 0,
        "zero_offset": 200,
        "far_offset": 200,
        "output_overrun": 200,
        "input_overrun": 1200,
        "input_left": 1200,
    }

    def test_each_kind(self):
        for kind in fmt.ERROR_KINDS:
            page, clen = fmt.make_error_page(kind)
            result = fmt.decode(page, clen)
            with self.subTest(kind=kind):
                self.assertEqual(result.status, fmt.STATUS_DECODE_ERROR)
                self.assertEqual(result.error, kind)
                self.assertEqual(result.error_offset, self.expected_offsets[kind])
                self.assertEqual(result.lines, self.expected_offsets[kind] // fmt.LINE_BYTES)

    def test_clen_limits(self):
        page, _ = fmt.make_page("incompressible", 1)
        self.assertEqual(fmt.decode(page, 0).error, "clen")
        self.assertEqual(fmt.decode(page + bytes(300), fmt.MAX_CLEN + 1).error, "clen")
        self.assertEqual(fmt.decode(page + bytes(300), fmt.MAX_CLEN).error, "input_left")

    def test_offset_equal_to_output_is_legal(self):
        page = fmt.encode_sequences([fmt.Sequence(b"x" * 10, 10, 100), fmt.Sequence(b"y" * 3986)])
        self.assertEqual(fmt.decode(page).status, fmt.STATUS_GOOD)
        page = fmt.encode_sequences([fmt.Sequence(b"x" * 10, 11, 100), fmt.Sequence(b"y" * 3986)])
        self.assertEqual(fmt.decode(page).error, "far_offset")

    def test_last_sequence_may_be_empty(self):
        page = fmt.encode_sequences([fmt.Sequence(b"q", 1, 4095), fmt.Sequence(b"")])
        self.assertEqual(fmt.decode(page).status, fmt.STATUS_GOOD)
        page = fmt.encode_sequences([fmt.Sequence(b"q", 1, 4095)])
        self.assertEqual(fmt.decode(page).error, "input_overrun")
        page = fmt.encode_sequences([fmt.Sequence(b"q", 1, 4094), fmt.Sequence(b"")])
        self.assertEqual(fmt.decode(page).error, "input_overrun")

    def test_truncated_anywhere(self):
        page, _ = fmt.make_page("text", 9)
        for clen in range(1, len(page), 37):
            with self.subTest(clen=clen):
                result = fmt.decode(page, clen)
                self.assertEqual(result.status, fmt.STATUS_DECODE_ERROR)
                self.assertIn(result.error, ("input_overrun", "input_left"))

    def test_random_corruption_never_passes_wrongly(self):
        # a corrupted page either decodes to 4096 bytes from exactly clen bytes or fails
        rng = random.Random(11)
        page, data = fmt.make_page("records", 2)
        for _ in range(300):
            bad = bytearray(page)
            bad[rng.randrange(len(bad))] ^= 1 << rng.randrange(8)
            result = fmt.decode(bytes(bad))
            if result.status == fmt.STATUS_GOOD:
                self.assertEqual(len(result.data), fmt.PAGE_BYTES)
                self.assertEqual(result.input_used, len(bad))
            else:
                self.assertIn(result.error, fmt.ERROR_KINDS)
                self.assertLessEqual(len(result.data), fmt.PAGE_BYTES)


class ReadErrorLimit(unittest.TestCase):
    def test_limit_grows_with_beats(self):
        page, data = fmt.make_page("text", 4)
        limits = [fmt.read_error_limit(page, len(page), beat) for beat in range((len(page) + 63) // 64 + 1)]
        self.assertEqual(limits[0], 0)
        self.assertEqual(limits, sorted(limits))
        self.assertEqual(limits[-1], fmt.PAGE_BYTES)

    def test_literal_page_streams_literals(self):
        page, _ = fmt.make_page("incompressible", 0)
        # 18 bytes of token and extensions come first, then one literal per input byte
        self.assertEqual(fmt.read_error_limit(page, len(page), 1), 64 - 18)
        self.assertEqual(fmt.read_error_limit(page, len(page), 10), 640 - 18)


if __name__ == "__main__":
    unittest.main()
