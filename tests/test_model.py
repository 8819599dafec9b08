# ==============================================================================
# test_model.py         Hand-computed checks of the reference model
# ==============================================================================

import pathlib
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

import sru_model as model  # noqa: E402


# ==============================================================================
# Polyphase path
# ==============================================================================

def test_flat_stripe_stays_flat():
    rows = 32
    luma = np.full((rows, 480), 77)
    cb = np.full((rows // 2, 240), 30)
    cr = np.full((rows // 2, 240), 201)

    out_y, out_cb, out_cr = model.process_stripe(luma, cb, cr, None, None,
                                                 model.DEFAULT_TAPS, rows)

    assert out_y.shape == (64, 960)
    assert out_cb.shape == out_cr.shape == (32, 480)
    assert (out_y == 77).all()
    assert (out_cb == 30).all()
    assert (out_cr == 201).all()


def test_polyphase_step_edge():
    # Step from 0 to 100 at x = 248, away from any seam column.
    luma = np.zeros((32, 480), dtype=np.int64)
    luma[:, 248:] = 100
    chroma = np.zeros((16, 240), dtype=np.int64)

    out_y = model.process_stripe(luma, chroma, chroma, None, None,
                                 model.DEFAULT_TAPS, 32)[0]

    # Sums over 4096: -7*6400 clipped, 11*6400, 53*6400, 71*6400
    assert out_y[10, 494] == 0
    assert out_y[10, 495] == 17
    assert out_y[10, 496] == 83
    assert out_y[10, 497] == 111


# ==============================================================================
# Learned filter
# ==============================================================================

@pytest.mark.parametrize("dx, dy, bucket", [
    (0, 0, 0),
    (15, 0, 0),
    (16, 0, 4),
    (63, 0, 4),
    (64, 0, 8),
    (159, 0, 8),
    (160, 0, 12),
    (-20, 10, 4),
    (10, 20, 5),
    (-10, -12, 6),
    (10, -10, 7),
    (-90, 90, 15),
])
def test_gradient_bucket(dx, dy, bucket):
    assert int(model.gradient_bucket(dx, dy)) == bucket


def test_known_tap_word():
    image = np.full((5, 5), 100)
    image[2, 2] = 200
    words = [0] * 256

    # Class 2, bucket 0, phase (0, 0): tap 0 = -32, tap 12 = 64, shift 6
    words[128] = (6 << 250) | (64 << 120) | 992

    # Class 2, bucket 8, phase (0, 1): tap 13 = 1, shift 0
    words[128 + 33] = 1 << 130

    taps, shifts = model.decode_coefficients(words)
    out = model.learned_upscale(image, 2, taps, shifts)

    # (-32*100 + 64*200 + 32) >> 6
    assert out[4, 4] == 150

    # Clamped window at the corner: (-32*100 + 64*100 + 32) >> 6
    assert out[0, 0] == 50

    # dx = 100 at (2, 1) selects bucket 8, and tap 13 reads Y[2][2]
    assert out[4, 3] == 200

    # Zero words give zero
    assert out[4, 5] == 0


# ==============================================================================
# Seams
# ==============================================================================

def test_luma_seam_two_tiles():
    raw = np.zeros((32, 64), dtype=np.int64)
    raw[:, :32] = 100
    raw[:, 32:] = 200

    row = model.blend_seams(raw, 32)[7]
    assert row[:30].tolist() == [100] * 30
    assert row[30:34].tolist() == [113, 138, 163, 188]
    assert row[34:].tolist() == [200] * 30

    column = model.blend_seams(raw.T, 32)[:, 7]
    assert column[28:36].tolist() == [100, 100, 113, 138, 163, 188, 200, 200]


def test_chroma_seam_two_tiles():
    raw = np.zeros((16, 32), dtype=np.int64)
    raw[:, :16] = 100
    raw[:, 16:] = 202

    row = model.blend_seams(raw, 16)[3]
    assert row[13:19].tolist() == [100, 100, 126, 177, 202, 202]


def corner(a, b, c, d):
    raw = np.zeros((64, 64), dtype=np.int64)
    raw[:32, :32] = a
    raw[:32, 32:] = b
    raw[32:, :32] = c
    raw[32:, 32:] = d
    return model.blend_seams(raw, 32)[30:34, 30:34].tolist()


def test_corner_symmetric():
    # Either pass first gives the same corner with A=C and B=D.
    assert corner(100, 200, 100, 200) == [[113, 138, 163, 188]] * 4
    assert corner(100, 100, 200, 200) == [[v] * 4 for v in (113, 138, 163, 188)]


def test_corner_vertical_pass_first():
    # Horizontal first differs at six places (99 in place of 98, for one).
    assert corner(10, 200, 50, 255) == [
        [39, 87, 135, 183],
        [50, 98, 147, 196],
        [60, 110, 160, 209],
        [71, 121, 172, 222],
    ]


# ==============================================================================
# Map life
# ==============================================================================

def header(stream, frame):
    return (1 << 31) | (frame << 4) | stream


def test_map_counters():
    tracker = model.MapTracker(32)
    full = [0x00000001] * 30

    # Word before any header, then a map with two extra words
    tracker.word(0x11111111)
    tracker.word(header(1, 0))
    for word in full + [0, 0]:
        tracker.word(word)
    entries = tracker.stripe_start(1, 0, 0)
    assert entries.shape == (2, 30)
    assert entries[0, :2].tolist() == [1, 0]

    # Frame 1 cut short by frame 2
    tracker.word(header(1, 1))
    for word in full[:5]:
        tracker.word(word)
    tracker.word(header(1, 2))
    for word in full:
        tracker.word(word)

    # Frame 1 runs plain and releases frame 2 unused
    assert tracker.stripe_start(1, 1, 0) is None

    # A header of the frame just started is dropped with its words
    tracker.word(header(1, 1))
    for word in full:
        tracker.word(word)
    assert tracker.stripe_start(1, 1, 1) is None

    assert tracker.counters() == {"MAP_MISSES": 2, "MAP_SHORT": 1,
                                  "MAP_DROPPED": 2, "MAP_EXTRA": 2}


def test_late_map_used_by_later_stripes():
    tracker = model.MapTracker(32)
    words = [0x00000007] * 30

    # Header before stripe 0, last words after it
    tracker.word(header(4, 7))
    for word in words[:20]:
        tracker.word(word)
    assert tracker.stripe_start(4, 7, 0) is None
    for word in words[20:]:
        tracker.word(word)
    entries = tracker.stripe_start(4, 7, 1)
    assert entries is not None
    assert entries[0, :3].tolist() == [0, 0, 7]

    # Words after a reset wait for a header and count nowhere
    tracker.npu_reset()
    tracker.word(0x3)
    assert tracker.counters() == {"MAP_MISSES": 1, "MAP_SHORT": 0,
                                  "MAP_DROPPED": 0, "MAP_EXTRA": 0}


# ==============================================================================
# CTRL.PLAIN
# ==============================================================================

def test_plain_clears_roi_of_its_classes():
    # ROI tiles of classes 0 to 3, a plain tile of class 2 and bit 3 set
    entries = np.array([[1, 3, 5, 7, 4, 9]])

    assert model.apply_plain(entries, 0x0).tolist() == [[1, 3, 5, 7, 4, 9]]
    assert model.apply_plain(entries, 0x5).tolist() == [[0, 3, 4, 7, 4, 8]]
    assert model.apply_plain(entries, 0xA).tolist() == [[1, 2, 5, 6, 4, 9]]
    assert model.apply_plain(entries, 0xF).tolist() == [[0, 2, 4, 6, 4, 8]]


def plain_stripe(rng):
    rows = 32
    luma = rng.integers(0, 256, size=(rows, 480))
    cb = rng.integers(0, 256, size=(rows // 2, 240))
    cr = rng.integers(0, 256, size=(rows // 2, 240))
    entries = np.arange(60).reshape(2, 30) % 8
    words = [int(w) for w in rng.integers(0, 1 << 62, size=256)]
    return luma, cb, cr, entries, words, rows


def test_plain_all_classes_is_a_plain_stripe():
    luma, cb, cr, entries, words, rows = plain_stripe(np.random.default_rng(9))

    shed = model.process_stripe(luma, cb, cr, entries, words, model.DEFAULT_TAPS, rows, 0xF)
    plain = model.process_stripe(luma, cb, cr, None, words, model.DEFAULT_TAPS, rows)
    mapped = model.process_stripe(luma, cb, cr, entries, words, model.DEFAULT_TAPS, rows)

    for a, b in zip(shed, plain):
        assert (a == b).all()
    assert (mapped[0] != plain[0]).any()


@pytest.mark.parametrize("detection_class", [0, 1, 2, 3])
def test_plain_one_class_changes_only_its_tiles(detection_class):
    luma, cb, cr, entries, words, rows = plain_stripe(np.random.default_rng(11))

    mapped = model.process_stripe(luma, cb, cr, entries, words, model.DEFAULT_TAPS, rows)
    shed = model.process_stripe(luma, cb, cr, entries, words, model.DEFAULT_TAPS, rows,
                                1 << detection_class)

    # Luma differs in every shed tile, elsewhere only in the seams and
    # corners around one, and chroma not at all
    changed = (mapped[0] != shed[0]).reshape(2, 32, 30, 32).any(axis=(1, 3))
    shed_tiles = ((entries & 1) == 1) & (((entries >> 1) & 3) == detection_class)
    padded = np.pad(shed_tiles, 1)
    near = np.zeros_like(shed_tiles)
    for dy in range(3):
        for dx in range(3):
            near |= padded[dy:dy + 2, dx:dx + 30]
    assert shed_tiles.any()
    assert changed[shed_tiles].all()
    assert not (changed & ~shed_tiles & ~near).any()
    assert (mapped[1] == shed[1]).all() and (mapped[2] == shed[2]).all()


def test_plain_out_of_range():
    luma, cb, cr, entries, words, rows = plain_stripe(np.random.default_rng(13))
    with pytest.raises(ValueError):
        model.process_stripe(luma, cb, cr, entries, words, model.DEFAULT_TAPS, rows, 0x10)


# ==============================================================================
# Tall-stripe cases
# ==============================================================================

import make_cases  # noqa: E402


def test_tall_entries_over_plain_tiles():
    rng = np.random.default_rng(1)
    entries = make_cases.tall_entries(552, rng, 0.4, 0.5).reshape(-1)
    upper = np.flatnonzero(entries[make_cases.BANK_ENTRIES:] & 1) + make_cases.BANK_ENTRIES
    assert upper.size > 0
    assert ((entries[upper] >> 1) & 3).min() >= 1
    assert (entries[upper - make_cases.BANK_ENTRIES] & 1 == 0).all()


def test_tall_check_rejects_a_map_blind_to_the_bank():
    case = make_cases.case_tall()
    maps = [np.asarray(frame_map).copy() for frame_map in case["maps"]]
    flat = maps[0].reshape(-1)
    flat[make_cases.BANK_ENTRIES:] = flat[:flat.size - make_cases.BANK_ENTRIES]
    case["maps"] = maps

    # Entries of the first stripe as its slot would give them
    stream, frame, number, luma, cb, cr = case["stripes"][0]
    first = model.STRIPE_TILES * number
    entries = maps[0][:, first:first + model.STRIPE_TILES]
    tracker = model.MapTracker(case["rows"])
    tracker.in_use = 0
    with pytest.raises(SystemExit, match="lost bank"):
        make_cases.check_tall_stripe("tall", case, tracker, 0, entries, luma, cb, cr)


# ==============================================================================
# Back-to-back stripe cases
# ==============================================================================

@pytest.fixture(scope="module")
def workload_pair():
    return make_cases.case_workload_pair()


def pair_entries(case):
    tracker = model.MapTracker(case["rows"])
    for word in case["words"]:
        tracker.word(word)
    return [tracker.stripe_start(*stripe[:3]) for stripe in case["stripes"]]


def test_workload_pair_has_12_roi_columns_of_every_class(workload_pair):
    make_cases.check_stripe_pair("workload_pair", workload_pair)
    for entries in pair_entries(workload_pair):
        assert entries.shape == (68, 30)
        assert ((entries & 1).sum(axis=1) == 12).all()
        assert set(((entries[(entries & 1) == 1] >> 1) & 3).tolist()) == {0, 1, 2, 3}


def test_roi70_pair_keeps_11_roi_columns_with_plain():
    case = make_cases.case_roi70_pair()
    make_cases.check_stripe_pair("roi70_pair", case)
    assert case["plain"] == [0xC, 0xC]
    for entries in pair_entries(case):
        assert ((entries & 1).sum(axis=1) == 21).all()
        assert ((model.apply_plain(entries, 0xC) & 1).sum(axis=1) == 11).all()


def test_pair_check_rejects_a_band_with_another_roi_column(workload_pair):
    words = list(workload_pair["words"])

    # First plain tile of stripe 0 in band 5 made an ROI tile
    row = [(words[1 + e // 8] >> (4 * (e % 8))) & 1 for e in range(600, 630)]
    entry = 600 + row.index(0)
    words[1 + entry // 8] |= 1 << (4 * (entry % 8))
    with pytest.raises(SystemExit, match="ROI columns that change between bands"):
        make_cases.check_stripe_pair("workload_pair", {**workload_pair, "words": words})


def test_pair_check_rejects_a_repeated_stripe(workload_pair):
    first, second = workload_pair["stripes"]
    stripes = [first, (*second[:3], *first[3:])]
    with pytest.raises(SystemExit, match="same pixels"):
        make_cases.check_stripe_pair("workload_pair", {**workload_pair, "stripes": stripes})
