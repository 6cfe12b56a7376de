import arith


def test_scale():
    assert arith.scale(100, 40) == 125
    assert arith.scale(100, 255) == 127
    assert arith.scale(-100, 40) == -125
    assert arith.scale(-1, 1) == -1
    assert arith.scale(-128, 255) == -128
    assert arith.scale(37, 32) == 37
    assert arith.scale(-37, 33) == -39
    assert arith.scale(127, 0) == 0


def test_quantize():
    centre = tuple(-112 + 16 * j for j in range(15))
    neighbor = (-64, 0, 64)
    assert arith.quantize(-64, 0, 127, centre, neighbor) == 64 + 4 * 8 + 3
    assert arith.quantize(-65, -128, -65, centre, neighbor) == 0
    assert arith.quantize(127, 127, 127, centre, neighbor) == 255
    assert arith.quantize(-70, 0, 20, centre, neighbor) == 34
    assert arith.quantize(70, 0, -20, centre, neighbor) == 225
    unordered = (50, -50, 0)
    assert arith.quantize(0, -112, 60, centre, unordered) == 64 * 2 + 4 * 1 + 3


def test_log_table():
    assert arith.log_count(0) == 0
    assert arith.log_count(1) == 32 + 19
    assert arith.log_count(2) == 64 + 10
    assert arith.log_count(4) == 96 + 5
    assert arith.log_count(16) == 160 + 1
    assert arith.log_count(1023) == 320 + 31


def test_refresh_llr():
    assert arith.refresh_llr(0, 0) == 0
    assert arith.refresh_llr(1, 0) == 3
    assert arith.refresh_llr(4, 0) == 6
    assert arith.refresh_llr(4, 4) == -6
    assert arith.refresh_llr(2, 1) == 0
    assert arith.refresh_llr(3, 1) == 1
    assert arith.refresh_llr(1023, 0) == 15
    assert arith.refresh_llr(1023, 1023) == -15
    assert arith.refresh_llr(300, 150) == 0


def test_count_update_and_halving():
    assert arith.count_update((5, (5, 0, 1, 2, 3, 4)), (1, 1, 0, 0, 1, 0)) == (6, (6, 1, 1, 2, 4, 4))
    assert arith.count_update((1023, (0,) * 6), (0,) * 6) == (512, (0,) * 6)
    assert arith.count_update((1022, (0,) * 6), (0,) * 6) == (1023, (0,) * 6)
    assert arith.count_update((600, (511, 3, 0, 0, 0, 7)), (1, 0, 0, 0, 0, 1)) == (300, (256, 1, 0, 0, 0, 4))
    assert arith.count_update((510, (510,) * 6), (1,) * 6) == (511, (511,) * 6)


def test_row_packing():
    even = (1, -2, 3, -4, 5, -16)
    odd = (15, 15, -16, 0, -1, -16)
    word = arith.pack_row(even, odd)
    assert word >> 60 == 0
    assert word & 0x1F == 1
    assert (word >> 25) & 0x1F == 0x10
    assert arith.unpack_row(word) == (even, odd)
    assert arith.lane_sum(even, odd) == (16, 13, -13, -4, 4, -31)
