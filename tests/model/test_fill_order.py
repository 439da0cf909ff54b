import unittest

from support import load_tests_for

import page_format as fmt
from fill_order import Demand, Page, expected, ZERO_LINE


def load_tests(loader, tests, pattern):
    return load_tests_for(tests)


def line(data, number):
    return data[number * 64:(number + 1) * 64]


class FillOrder(unittest.TestCase):
    def setUp(self):
        self.good, self.good_data = fmt.make_page("text", 1)
        self.other, self.other_data = fmt.make_page("records", 1)
        self.bad, self.bad_clen = fmt.make_error_page("zero_offset")
        self.pages = {
            0x100: Page(self.good),
            0x200: Page(self.other),
            0x300: Page(self.bad),
        }

    def demand(self, tag, number, caddr, frame=0x55):
        clen = self.bad_clen if caddr == 0x300 else len(self.pages[caddr].data)
        return ("demand", Demand(tag, number, caddr, clen, frame))

    def test_fills_in_arrival_order_with_own_lines(self):
        events = [self.demand(1, 9, 0x100), self.demand(2, 3, 0x200), self.demand(3, 9, 0x100), self.demand(4, 0, 0x100)]
        fills, instances = expected(events, self.pages)
        self.assertEqual([fill.tag for fill in fills], [1, 2, 3, 4])
        self.assertEqual(fills[0].data, line(self.good_data, 9))
        self.assertEqual(fills[1].data, line(self.other_data, 3))
        self.assertEqual(fills[2].data, fills[0].data)
        self.assertEqual(len(instances), 2)

    def test_staging_of_a_good_page(self):
        _, instances = expected([self.demand(1, 5, 0x100, frame=0x1234)], self.pages)
        writes = instances[0].staging
        self.assertEqual([write.address for write in writes], [(0x1234 << 6) | n for n in range(64)])
        self.assertEqual([write.last for write in writes], [False] * 63 + [True])
        self.assertEqual(b"".join(write.data for write in writes), self.good_data)

    def test_decode_error(self):
        # the error is found in line 3, so lines 0 to 2 are staged and can still be filled
        events = [self.demand(1, 5, 0x300), self.demand(2, 1, 0x300), ("end", 0x300), self.demand(3, 1, 0x300)]
        fills, instances = expected(events, self.pages)
        self.assertEqual([fill.status for fill in fills], [1, 0, 1])
        self.assertEqual(fills[0].data, ZERO_LINE)
        self.assertEqual(fills[1].data, line(fmt.decode(self.bad, self.bad_clen).data, 1))
        self.assertEqual(len(instances[0].staging), 3)
        self.assertFalse(any(write.last for write in instances[0].staging))

    def test_read_data_error(self):
        self.pages[0x200] = Page(self.other, read_error_beat=4, read_error_lines=2)
        fills, instances = expected([self.demand(1, 1, 0x200), self.demand(2, 2, 0x200)], self.pages)
        self.assertEqual([(fill.status, fill.data) for fill in fills], [(0, line(self.other_data, 1)), (2, ZERO_LINE)])
        self.assertEqual(len(instances[0].staging), 2)

    def test_read_data_error_cannot_pass_its_beats(self):
        self.pages[0x200] = Page(self.other, read_error_beat=1, read_error_lines=40)
        with self.assertRaises(ValueError):
            expected([self.demand(1, 1, 0x200)], self.pages)

    def test_refetch_after_free(self):
        events = [self.demand(1, 2, 0x100, frame=7), ("end", 0x100), ("free", 0x100), self.demand(2, 2, 0x100, frame=8)]
        fills, instances = expected(events, self.pages)
        self.assertEqual(len(instances), 2)
        self.assertEqual(instances[1].staging[0].address, 8 << 6)
        self.assertEqual(fills[0].data, fills[1].data)

    def test_resident_page_keeps_first_fields(self):
        events = [self.demand(1, 2, 0x100, frame=7), self.demand(2, 2, 0x100, frame=9)]
        _, instances = expected(events, self.pages)
        self.assertEqual(len(instances), 1)
        self.assertEqual(instances[0].frame, 7)

    def test_lanes_limit(self):
        pages = {caddr: Page(self.good) for caddr in range(9)}
        events = [("demand", Demand(n, 0, n, len(self.good))) for n in range(9)]
        with self.assertRaises(ValueError):
            expected(events, pages)

    def test_free_before_end_is_refused(self):
        with self.assertRaises(ValueError):
            expected([self.demand(1, 0, 0x100), ("free", 0x100)], self.pages)

    def test_zero_lane_enable_is_ignored(self):
        # bits above the present lanes count as 0
        events = [("enable", 0b0110), ("enable", 0), ("enable", 0xF0), self.demand(1, 4, 0x100), self.demand(2, 7, 0x200)]
        fills, instances = expected(events, self.pages, lanes=4)
        self.assertEqual([instance.lane for instance in instances], [1, 2])
        self.assertEqual(fills[0].data, line(self.good_data, 4))
        self.assertEqual(fills[1].data, line(self.other_data, 7))

    def test_zero_lane_enable_after_reset_value(self):
        _, instances = expected([("enable", 0), self.demand(1, 0, 0x100)], self.pages, lanes=4)
        self.assertEqual(instances[0].lane, 0)

    def test_one_lane_left_takes_every_new_page(self):
        events = [("enable", 0b0100), self.demand(1, 3, 0x100), ("end", 0x100), ("free", 0x100),
                  self.demand(2, 5, 0x200), ("end", 0x200), ("free", 0x200), self.demand(3, 6, 0x100)]
        fills, instances = expected(events, self.pages, lanes=4)
        self.assertEqual([instance.lane for instance in instances], [2, 2, 2])
        self.assertEqual([fill.tag for fill in fills], [1, 2, 3])
        self.assertEqual(fills[2].data, line(self.good_data, 6))

    def test_one_lane_left_refuses_a_second_page(self):
        events = [("enable", 0b0100), self.demand(1, 3, 0x100), self.demand(2, 5, 0x200)]
        with self.assertRaisesRegex(ValueError, "no enabled lane is free"):
            expected(events, self.pages, lanes=4)

    def test_cleared_lanes_keep_their_pages(self):
        # lanes 0 and 1 hold pages when they are disabled, and still fill demands for them
        pages = dict(self.pages)
        pages[0x400] = Page(self.other)
        events = [self.demand(1, 1, 0x100), self.demand(2, 2, 0x200), ("enable", 0b1000),
                  self.demand(3, 8, 0x100), self.demand(4, 9, 0x200), ("demand", Demand(5, 10, 0x400, len(self.other)))]
        fills, instances = expected(events, pages, lanes=4)
        self.assertEqual([instance.lane for instance in instances], [0, 1, 3])
        self.assertEqual([fill.data for fill in fills[2:]],
                         [line(self.good_data, 8), line(self.other_data, 9), line(self.other_data, 10)])
        events += [("end", 0x100), ("free", 0x100), self.demand(6, 0, 0x100)]
        with self.assertRaisesRegex(ValueError, "no enabled lane is free"):
            expected(events, pages, lanes=4)


if __name__ == "__main__":
    unittest.main()
