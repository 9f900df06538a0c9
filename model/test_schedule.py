import unittest

from schedule import round_accesses, round_cycles


class RoundCycles(unittest.TestCase):
    def test_table(self):
        for sites in (6, 12, 16):
            print(f"S={sites:2d} round_cycles={round_cycles(sites)}")

    def test_half_size_meets_slow_budget(self):
        self.assertLessEqual(round_cycles(6), 2100)

    def test_built_size_meets_budget(self):
        self.assertLessEqual(round_cycles(12), 1400)

    def test_every_legal_size_fits_slow_budget(self):
        for sites in range(6, 17):
            self.assertLessEqual(round_cycles(sites), 2100)

    def test_built_size_accesses(self):
        accesses = round_accesses(10)
        self.assertEqual(accesses["weight_reads"], 960)
        self.assertEqual(accesses["layer1_reads"], 120)
        self.assertEqual(accesses["layer2_writes"], 120)


if __name__ == "__main__":
    unittest.main()
