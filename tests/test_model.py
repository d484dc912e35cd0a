# ---------------------------------------------------------------------------
# test_model.py   Checks of the weiser_cte reference model
# ---------------------------------------------------------------------------

from model.cte_model import CteModel
from model.tables import LOG, RECIP, RN

MASK32 = (1 << 32) - 1


def header(opcode, operands=0, tag=0):
    return opcode << 56 | tag << 48 | operands


def map_all(model, leaf_of, enable_mask=0xFFFF):
    leaves = 0
    for s, leaf in enumerate(leaf_of):
        leaves |= leaf << (4 * s)
    return model.command([header(0x01, enable_mask), leaves])


def run_round(model, phase=0, timing=0, error=0, signal=0):
    for s in range(16):
        model.record(s, phase, timing, error, signal)


def snapshot(taps):
    beats = []
    for beat in range(16):
        word = 0
        for lane in range(4):
            real, imaginary = taps.get((beat // 4, 4 * (beat % 4) + lane), (0, 0))
            word |= ((imaginary & 0xFFFF) << 16 | (real & 0xFFFF)) << (32 * lane)
        beats.append(word)
    return beats


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

def test_table_entries():
    assert (RECIP[0], RECIP[56], RECIP[255]) == (32768, 26886, 16416)
    assert (LOG[0], LOG[128], LOG[255]) == (0, 599, 1021)
    assert (RN[1], RN[3], RN[9], RN[16]) == (65536, 21845, 7282, 4096)
    assert all(RECIP[i] > RECIP[i + 1] and LOG[i] < LOG[i + 1] for i in range(255))


# ---------------------------------------------------------------------------
# Normalizer
# ---------------------------------------------------------------------------

def test_single_tap_butterfly():
    # xx tap 3 and yy tap 5, both of power 100^2 after rounding
    beats = snapshot({(0, 3): (1600, 0), (3, 5): (0, -1600)})
    energy, first, second = CteModel.tap_moments(beats)
    assert energy == [10000, 0, 0, 10000]
    assert first == [30000, 0, 0, 50000]
    assert second == [90000, 0, 0, 250000]

    # centroids 48 and 80, mean 64, square 4358, cross energy zero
    assert CteModel.normalize(energy, first, second) == (-32, 16, 32767, 20000)


def test_negative_variance_clamps():
    # Mean 240 and square 57583 give a variance of -17 before the clamp
    beats = snapshot({(0, 15): (761 * 16, 0), (3, 8): (0, 33 * 16)})
    assert CteModel.normalize(*CteModel.tap_moments(beats)) == (112, 0, 32767, 580210)


def test_zero_energy_and_direct_zero():
    assert CteModel.normalize(*CteModel.tap_moments(snapshot({}))) is None

    crossed = snapshot({(1, 0): (1600, 0), (2, 0): (1600, 0)})
    assert CteModel.normalize(*CteModel.tap_moments(crossed))[2] == -32768


def test_tap_rounding_saturates():
    beats = snapshot({(0, 0): (32767, -32768), (0, 1): (-24, 23)})
    energy, first, _ = CteModel.tap_moments(beats)
    assert energy[0] == 2047 ** 2 + 2048 ** 2 + 1 + 1
    assert first[0] == 2


# ---------------------------------------------------------------------------
# Filter
# ---------------------------------------------------------------------------

def test_filter_update_corners():
    assert CteModel.filter_update(0, 1000, 4) == 1000 << 32 | 62
    assert CteModel.filter_update(MASK32, 1000, 4) == 1000 << 32 | 61

    word = CteModel.filter_update(1 << 31, (1 << 31) - 1, 0)
    assert word == ((1 << 31) - 1) << 32 | MASK32

    word = CteModel.filter_update((1 << 31) - 1, -(1 << 31), 1)
    assert word == (1 << 31) << 32 | (1 << 30) - 1


# ---------------------------------------------------------------------------
# Commands
# ---------------------------------------------------------------------------

def test_command_errors_in_order():
    model = CteModel()
    assert model.command([header(0x09, tag=0x11), 0]) == [0xA1 << 56 | 0x11 << 48 | 0x09 << 40 | 1 << 32]
    assert model.command([header(0x02, 3 << 8), 0]) == [0xA1 << 56 | 0x02 << 40 | 2 << 32]
    assert model.command([header(0x02, 13 << 8 | 4)]) == [0xA1 << 56 | 0x02 << 40 | 3 << 32]
    assert model.command([header(0x03, 16 << 8)]) == [0xA1 << 56 | 0x03 << 40 | 3 << 32]
    assert model.command([header(0x07, 7)]) == [0xA1 << 56 | 0x07 << 40 | 3 << 32]
    assert model.pending.log2w[4] == 5

    status = model.command([header(0x07, 5, tag=0x22)])
    assert status == [0xA2 << 56 | 0x22 << 48 | 0x07 << 40, 5]


def test_settings_wait_for_round_boundary():
    model = CteModel()
    assert model.command([header(0x03, 9 << 8 | 2, tag=7)]) == [0xA0 << 56 | 7 << 48 | 0x03 << 40]
    for s in range(15):
        model.record(s, 0, 0, 0, 0)
    assert model.active.shift[2] == 4
    model.record(15, 0, 0, 0, 0)
    assert model.active.shift[2] == 9
    assert model.command([header(0x07, 0)])[1] == 16


# ---------------------------------------------------------------------------
# Leaf windows
# ---------------------------------------------------------------------------

def test_window_closing_on_reconfiguration_boundary():
    model = CteModel()
    map_all(model, [0] * 16)
    model.command([header(0x05, 1)])
    run_round(model)

    for _ in range(31):
        run_round(model, phase=1000)
    model.command([header(0x02, 6 << 8)])
    run_round(model, phase=1000)

    # Old window: 512000 >>> 5 = 16000, times 4096 >>> 16 = 1000 (500 under the new one)
    assert model.corrections == [(0, 62, 0)]
    assert model.state[128] == 1000 << 32 | 62
    assert model.reports == [(0, [0xB0 << 56, 62, 0])]

    for _ in range(63):
        run_round(model, phase=1000)
    assert len(model.corrections) == 1
    run_round(model, phase=1000)
    assert model.corrections[1] == (0, 62 + ((1000 - 62) >> 4), 0)


def test_map_change_restarts_window():
    model = CteModel()
    map_all(model, [0] * 8 + [1] * 8)
    run_round(model)
    for _ in range(20):
        run_round(model, timing=-64)

    # Dropping subcarrier 15 changes the set of leaf 1 only
    map_all(model, [0] * 8 + [1] * 8, enable_mask=0x7FFF)
    run_round(model, timing=-64)
    for _ in range(11):
        run_round(model, timing=-64)
    assert model.corrections == [(0, 0, -4)]

    for _ in range(21):
        run_round(model, timing=-64)
    assert model.corrections == [(0, 0, -4), (1, 0, -4)]


def test_back_to_back_maps_restart_against_the_copied_map():
    model = CteModel()
    map_all(model, [1, 1, 2, 2, 3, 3] + [0] * 10, enable_mask=0x003F)
    for _ in range(6):
        run_round(model)
    assert model.rounds[1:4] == [5, 5, 5]

    # Subcarrier 3 leaves leaf 2
    map_all(model, [1, 1, 2, 2, 3, 3] + [0] * 10, enable_mask=0x0037)
    run_round(model)
    assert model.rounds[1:4] == [6, 0, 6]

    # Subcarrier 3 joins leaf 3, and leaf 2 keeps the set it restarted with
    map_all(model, [1, 1, 2, 3, 3, 3] + [0] * 10, enable_mask=0x003F)
    run_round(model)
    assert model.rounds[1:4] == [7, 1, 0]

    # Two maps before one boundary, the second equal to the active one
    map_all(model, [1, 1, 2, 2, 3, 3] + [0] * 10, enable_mask=0x003F)
    map_all(model, [1, 1, 2, 3, 3, 3] + [0] * 10, enable_mask=0x003F)
    run_round(model)
    assert model.rounds[1:4] == [8, 2, 1]


def test_leaf_means_saturate():
    model = CteModel()
    map_all(model, [3] * 9 + [0] * 7, enable_mask=0x01FF)
    model.command([header(0x04, 0x8000 << 32 | 0x8000 << 16 | 3)])
    model.command([header(0x03, 0 << 8 | 3)])
    run_round(model)
    for _ in range(32):
        run_round(model, phase=0x80000000, timing=(1 << 31) - 1, error=MASK32, signal=1 << 31)

    # RN[9] is above 65536 / 9, so a full-scale mean overshoots and saturates
    leaf, freq, clock = model.corrections[0]
    assert (leaf, freq, clock) == (3, (1 << 31) - 1, -(1 << 31))
    assert [model.state[128 + 24 + q] & MASK32 for q in range(4)] == [
        1 << 31, (1 << 31) - 1, (1 << 31) - 1, (1 << 31) - 1]


def test_power_sums_are_unsigned():
    model = CteModel()
    map_all(model, [0] * 16)
    model.command([header(0x02, 12 << 8)])
    model.command([header(0x03, 0 << 8)])
    run_round(model)

    # The error sum passes 2^47, so a signed shift would make it negative
    for _ in range(4096):
        run_round(model, error=MASK32, signal=1)
    assert model.state[130] == ((1 << 31) - 1) << 32 | (1 << 31) - 1
    assert model.state[131] == 1 << 32 | 1


# ---------------------------------------------------------------------------
# Snapshot buffers
# ---------------------------------------------------------------------------

def test_snapshot_masks_and_counters():
    model = CteModel()
    good = snapshot({(0, 3): (1600, 0), (3, 5): (0, -1600)})

    # Subcarrier 5 takes k of leaf 2 through its map field, though disabled
    map_all(model, [0] * 5 + [2] + [0] * 10, enable_mask=0)
    model.command([header(0x03, 0 << 8 | 2)])
    run_round(model)

    model.snapshot_packet(0, 0, good)
    model.snapshot_packet(1, 0, good[:10])
    model.snapshot_packet(2, 0, good + good[:4])
    model.snapshot_packet(3, 1, snapshot({}))
    assert model.counters[1:4] == [1, 14, 1]
    assert model.state[0:4] == [(-32 & MASK32) << 32 | (-2 & MASK32), 16 << 32 | 1,
                                32767 << 32 | 2047, 20000 << 32 | 1250]

    # Buffer B, then A again, whose mask from the first set must not survive
    model.snapshot_packet(5, 1, good)
    model.snapshot_packet(6, 1, good)
    assert model.counters[1:4] == [3, 44, 1]
    assert model.state[40] == (-32 & MASK32) << 32 | (-32 & MASK32)
    assert model.state[0] == (-32 & MASK32) << 32 | (-2 & MASK32)
