import numpy as np
import pytest

import fxc_model as m


# SCALER WORKED CASES
@pytest.mark.parametrize("offset, exp, re, im, expected", [
    (-1, 15, 1, 0, (15, 2, 0)),
    (-1, 15, -1, 0, (15, -2, 0)),
    (-16, 15, 1, -1, (15, 31, -32)),
    (-16, 15, 0, 3, (15, 0, 31)),
    (2, 1, -1, 1, (0, 0, 0)),
    (2, 1, -7, 7, (0, -3, 3)),
    (15, 0, 31, -32, (0, 0, 0)),
])
def test_scaler_table(offset, exp, re, im, expected):
    out = m.scale(np.array([exp]), np.array([re]), np.array([im]), offset)
    assert tuple(int(v[0]) for v in out) == expected


def test_scaler_truncates_toward_zero():
    re = np.array([-31, -17, -1, 1, 17, 31])
    exp = np.zeros(6, dtype=np.int64)
    _, out, _ = m.scale(exp, re, re, 1)
    assert list(out) == [-15, -8, 0, 0, 8, 15]
    _, out, _ = m.scale(exp, re, re, 5)
    assert list(out) == [0, 0, 0, 0, 0, 0]


def test_entry_encoding():
    assert m.decode_entry(m.encode_entry(200, -16)) == (200, -16, True)
    assert m.decode_entry(0x1_0F_07) == (7, 15, True)


# TWIDDLES
def test_twiddle_table():
    table = {0: (256, 0), 1: (237, -98), 2: (181, -181), 3: (98, -237),
             4: (0, -256), 6: (-181, -181), 9: (-237, 98)}
    for index, value in table.items():
        assert m.twiddle(index) == value


def test_round_half_even():
    assert list(m.rhe(np.array([6, 10, -6, -10, 7, -7]), 2)) == [2, 2, -2, -2, 2, -2]


# FFT
def tone(exp):
    exps = np.full(16, exp)
    return exps, np.full(16, 31), np.full(16, 31)


@pytest.mark.parametrize("exp, bin0", [(0, (2, 31, 31)), (12, (14, 31, 31)), (15, (15, 31, 31))])
def test_fft_constant_tone(exp, bin0):
    out_exp, out_re, out_im = m.fft16(*tone(exp))
    assert (out_exp[0], out_re[0], out_im[0]) == bin0
    assert not out_re[1:].any() and not out_im[1:].any()


def test_fft_bin4_tone_is_exact():
    # x[n] = 8 j^n gives X[4] = 128, and 128 / 4 = 32 just misses exponent 0
    re = np.array([8, 0, -8, 0] * 4)
    im = np.array([0, 8, 0, -8] * 4)
    out_exp, out_re, out_im = m.fft16(np.zeros(16, dtype=np.int64), re, im)
    assert (out_exp[4], out_re[4], out_im[4]) == (1, 16, 0)
    others = [k for k in range(16) if k != 4]
    assert not out_re[others].any() and not out_im[others].any()


def test_fft_impulse_uses_twiddles():
    re = np.zeros(16, dtype=np.int64)
    re[1] = 16
    out_exp, out_re, out_im = m.fft16(np.zeros(16, dtype=np.int64), re, np.zeros(16, dtype=np.int64))
    worked = {0: (0, 4, 0), 1: (0, 4, -2), 2: (0, 3, -3), 3: (0, 2, -4), 4: (0, 0, -4), 5: (0, -2, -4)}
    for k, value in worked.items():
        assert (out_exp[k], out_re[k], out_im[k]) == value


# SATURATION
def test_product_saturates():
    exp = np.full(8, 15)
    re = np.array([31, -32, 0, 0, 0, 0, 0, 0])
    im = np.zeros(8, dtype=np.int64)
    product_re, _ = m.products(exp, re, im)
    assert product_re[0] == m.INT32_MAX
    assert product_re[1] == m.INT32_MIN


def test_sum_saturates_at_every_addition():
    exp = np.full(8, 15)
    im = np.zeros(8, dtype=np.int64)
    plus = np.array([1, 1, 0, 0, 0, 0, 0, 0])
    minus = np.array([1, -1, 0, 0, 0, 0, 0, 0])
    beats = [(exp, plus, im)] * 3 + [(exp, minus, im)]
    sum_re, _ = m.lane_sums(beats)
    # baseline 1 is stations (0, 1): 2^30 three times, then -2^30
    assert sum_re[1] == (1 << 30) - 1


# INGEST AND DRAIN
def test_drain_order_and_tags():
    copy = m.Copy()
    copy.clear_done()
    copy.write(m.REG_TABLE + 4 * 5, m.encode_entry(40, 0))
    copy.write(m.REG_ZOOM, 0x100 | 5)
    copy.write(m.REG_INSTANCE, 2)
    copy.write(m.REG_CTRL, m.CTRL_ENABLE | m.CTRL_SOFT_CLEAR)
    copy.clear_done()
    data = m.pack(np.full(8, 1), np.full(8, 1), np.zeros(8, dtype=np.int64))
    for k in range(16):
        copy.beat(m.header(40, k), data, consecutive=k > 0)
    copy.beat(m.header(41, 0, boundary=True), 0, consecutive=False)
    assert len(copy.results) == m.RESULTS
    tags = [tag for tag, _ in copy.results]
    assert tags[0] == m.result_tag(False, 0, 2, 0, 0)
    assert tags[23 * 36] == m.result_tag(False, 0, 2, 0, 5)
    assert tags[24 * 36] == m.result_tag(True, 0, 2, 0, 0)
    # auto product 1 << 2 over 16 beats
    assert copy.results[23 * 36][1] == 64 << 32
    assert copy.parity == 1


def test_aborted_burst_leaves_no_trace():
    copy = m.Copy()
    copy.clear_done()
    copy.write(m.REG_TABLE, m.encode_entry(9, 0))
    copy.write(m.REG_CTRL, m.CTRL_ENABLE | m.CTRL_SOFT_CLEAR)
    copy.clear_done()
    data = m.pack(np.zeros(8, dtype=np.int64), np.full(8, 3), np.full(8, 3))
    for k in range(10):
        copy.beat(m.header(9, k), data, consecutive=k > 0)
    copy.beat(m.header(9, 11), data, consecutive=True)
    assert copy.drops == 1 and copy.burst is None
    copy.beat(m.header(50, 0, boundary=True), 0, consecutive=False)
    assert all(data == 0 for _, data in copy.results)


@pytest.mark.parametrize("zoom", [22, 23])
def test_shared_channel_goes_to_lower_entry(zoom):
    copy = m.Copy()
    copy.clear_done()
    copy.write(m.REG_TABLE + 4 * 22, m.encode_entry(70, 0))
    copy.write(m.REG_TABLE + 4 * 23, m.encode_entry(70, 0))
    copy.write(m.REG_ZOOM, 0x100 | zoom)
    copy.write(m.REG_CTRL, m.CTRL_ENABLE | m.CTRL_SOFT_CLEAR)
    copy.clear_done()
    data = m.pack(np.full(8, 1), np.full(8, 1), np.zeros(8, dtype=np.int64))
    for k in range(16):
        copy.beat(m.header(70, k), data, consecutive=k > 0)
    copy.beat(m.header(71, 0, boundary=True), 0, consecutive=False)
    autos = {tag & 0x3F: value for tag, value in copy.results if tag >> 6 == 0}
    bins = [value for tag, value in copy.results if tag >> 15]
    assert autos[22] == 64 << 32 and autos[23] == 0
    assert any(bins) == (zoom == 22)
