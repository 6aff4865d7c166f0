import os
import subprocess
import sys

import pytest

import check_pixels
import gen_cases
from lpa_model import (
    DROP_MAX, DROPPED_NEW, FREE_SLOT, MERGED, OP_DROPS, OP_FRAGMENT, OP_PALETTE, OP_SURFACE, REPLACED,
    STATUS_DROPPED, Fragment, LpaModel, fragment_record, format_record, lane_of, merge, occlude,
    pack_fragment, palette_record, palette_words, pixel_at, quad_of, read_records, resolve, slot_word,
    unpack_fragment, unpack_pixel)

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
CASE_DIR = os.path.join(os.path.dirname(MODEL_DIR), "tests", "cases")


def slots(*entries):
    return tuple(slot_word(*entry) if entry else 0 for entry in entries)


def model_with_surface(mask=0x00, depth=0xFFFFFF):
    model = LpaModel()
    model.load_surface([(mask << 24 | depth) * (1 | 1 << 32 | 1 << 64 | 1 << 96)] * 256)
    return model


def run_pixel(model, pixel, steps):
    """Feed (mask, class, intensity) steps at depth 0 to one pixel."""
    for mask, color_class, intensity in steps:
        model.add_fragment(Fragment(pixel, mask, 0, color_class, intensity))
    return model.slots[lane_of(pixel)][quad_of(pixel)]


# Formats

def test_pixel_addressing():
    pixel = 2 << 5 | 3
    assert lane_of(pixel) == 1
    assert quad_of(pixel) == 0x11
    assert pixel_at(1, 0x11) == pixel
    assert lane_of(1 << 5) == 2
    assert all(pixel_at(lane_of(p), quad_of(p)) == p for p in range(1024))


def test_fragment_word():
    fragment = Fragment(pixel=0x3FF, mask=0xA5, depth=0x123456, color_class=0xC, intensity=0xBEEF)
    assert pack_fragment(fragment) == 0x3FFA5123456CBEEF
    assert unpack_fragment(0x3FFA5123456CBEEF) == fragment


def test_slot_word():
    assert slot_word(0xFF, 3, 0x8000) == 0xFF308000
    assert slot_word(0x01, 0, 0) == 0x01000000


def test_records():
    rg_word, b_word = palette_words(0x1111, 0x2222, 0x3333)
    assert (rg_word, b_word) == (0x22221111, 0x3333)
    text = format_record(palette_record(0xA, rg_word, b_word))
    assert len(text) == 64
    assert text.startswith("010a")
    assert text.endswith("2222111100003333")

    text = format_record(fragment_record(0, frag_keep=2, frag_last=True))
    assert text[:2] == "03"
    assert text[31] == "6"


# Merge rules

def test_same_class_or_and_add():
    state, outcome = merge(slots(None, None), 0x0F, 3, 0x4000)
    assert outcome == FREE_SLOT
    state, outcome = merge(state, 0xF0, 3, 0x4000)
    assert outcome == MERGED
    assert state == (0xFF308000, 0)


def test_same_class_in_slot_1():
    state, outcome = merge(slots((0xFF, 1, 0x2000), (0x03, 2, 0x1000)), 0x0C, 2, 0x1000)
    assert outcome == MERGED
    assert state == slots((0xFF, 1, 0x2000), (0x0F, 2, 0x2000))


def test_saturation_at_20_bits():
    state, _ = merge(slots((0xFF, 15, 0xFFFF0), None), 0x01, 15, 0x000F)
    assert state[0] == slot_word(0xFF, 15, 0xFFFFF)
    state, _ = merge(slots((0xFF, 15, 0xFFFF0), None), 0x01, 15, 0x0010)
    assert state[0] == slot_word(0xFF, 15, 0xFFFFF)
    state, _ = merge(slots((0xFF, 15, 0xFFFFF), None), 0x01, 15, 0xFFFF)
    assert state[0] == slot_word(0xFF, 15, 0xFFFFF)

    model = model_with_surface()
    assert run_pixel(model, 5, [(0xFF, 15, 0xFFFF)] * 17) == slots((0xFF, 15, 0xFFFFF), None)
    assert model.stats[1]["saturated"] == 1


def test_free_slot_order():
    state, outcome = merge(slots(None, None), 0x81, 5, 0x3000)
    assert outcome == FREE_SLOT
    assert state == slots((0x81, 5, 0x3000), None)
    state, outcome = merge(state, 0x42, 6, 0x5000)
    assert outcome == FREE_SLOT
    assert state == slots((0x81, 5, 0x3000), (0x42, 6, 0x5000))


def test_new_fragment_dropped():
    full = slots((0xFF, 1, 0x8000), (0xFF, 2, 0x4000))
    assert merge(full, 0x01, 3, 0x1000) == (full, DROPPED_NEW)


def test_weaker_slot_replaced():
    state, outcome = merge(slots((0xFF, 1, 0x8000), (0xFF, 2, 0x4000)), 0xFF, 3, 0x8000)
    assert outcome == REPLACED
    assert state == slots((0xFF, 1, 0x8000), (0xFF, 3, 0x8000))

    state, outcome = merge(slots((0x0F, 1, 0x4000), (0xFF, 2, 0x4000)), 0xF0, 3, 0x8000)
    assert outcome == REPLACED
    assert state == slots((0xF0, 3, 0x8000), (0xFF, 2, 0x4000))


def test_tie_with_weaker_slot_drops_new():
    full = slots((0xFF, 1, 0x8000), (0xFF, 2, 0x4000))
    assert merge(full, 0x0F, 3, 0x8000) == (full, DROPPED_NEW)


def test_equal_slots_compare_slot_0():
    equal = slots((0xFF, 1, 0x4000), (0x0F, 2, 0x8000))
    state, outcome = merge(equal, 0xFF, 3, 0x4001)
    assert outcome == REPLACED
    assert state == slots((0xFF, 3, 0x4001), (0x0F, 2, 0x8000))
    assert merge(equal, 0x3C, 3, 0x8000) == (equal, DROPPED_NEW)


def test_slot_weakness_uses_20_bits():
    full = slots((0x01, 1, 0x1FFFE), (0xFF, 2, 0x8000))
    assert merge(full, 0x03, 3, 0x8000) == (full, DROPPED_NEW)
    full = slots((0xFF, 14, 0xFFFFF), (0x7F, 3, 0xFFFF))
    state, outcome = merge(full, 0xFF, 4, 0xFFFF)
    assert outcome == REPLACED
    assert state == slots((0xFF, 14, 0xFFFFF), (0xFF, 4, 0xFFFF))


def test_zero_intensity_holds_a_slot():
    state, _ = merge(slots(None, None), 0x01, 0, 0)
    assert state == (0x01000000, 0)
    state, outcome = merge(state, 0x02, 0, 0x0100)
    assert outcome == MERGED
    assert state == slots((0x03, 0, 0x0100), None)


def test_merge_needs_a_mask():
    with pytest.raises(ValueError):
        merge(slots(None, None), 0, 1, 0x1000)


# Every merge rule pixel of merge.hex: (slot 0, slot 1, drops) after its fragments
MERGE_RESULTS = [
    ((0xFF, 3, 0x8000), None, 0),
    ((0x3F, 4, 0x1335), None, 0),
    ((0xFF, 1, 0x2000), (0x0F, 2, 0x2000), 0),
    ((0xFF, 15, 0xFFFFF), None, 0),
    ((0xFF, 15, 0xFFFFF), None, 0),
    ((0xFF, 15, 0xFFFFF), None, 0),
    ((0x01, 3, 0x0010), (0xF0, 15, 0xFFFFF), 0),
    ((0x81, 5, 0x3000), (0x42, 6, 0x5000), 0),
    ((0x03, 0, 0x0100), None, 0),
    ((0xFF, 9, 0x1000), (0x10, 0, 0x2000), 0),
    ((0xFF, 1, 0x8000), (0xFF, 2, 0x4000), 1),
    ((0xFF, 1, 0x8000), (0xFF, 3, 0x8000), 1),
    ((0xF0, 3, 0x8000), (0xFF, 2, 0x4000), 1),
    ((0xFF, 1, 0x8000), (0xFF, 2, 0x4000), 1),
    ((0xFF, 3, 0x4001), (0x0F, 2, 0x8000), 1),
    ((0xFF, 1, 0x4000), (0x0F, 2, 0x8000), 1),
    ((0x01, 0, 0x0000), (0x01, 1, 0x0000), 1),
    ((0x01, 1, 0x1FFFE), (0xFF, 2, 0x8000), 1),
    ((0xFF, 14, 0xFFFFF), (0xFF, 4, 0xFFFF), 1),
    ((0xFF, 1, 0x8000), (0xFF, 3, 0x8000), 2),
    ((0xFF, 1, 0x8000), (0xFF, 3, 0x9000), 1),
    ((0xFF, 1, 0x8000), (0xFF, 2, 0x8000), 8),
]


@pytest.mark.parametrize("index", range(len(gen_cases.MERGE_RULES)))
def test_merge_case_pixels(index):
    assert len(MERGE_RESULTS) == len(gen_cases.MERGE_RULES)
    first, second, drops = MERGE_RESULTS[index]
    model = model_with_surface()
    assert run_pixel(model, 0, gen_cases.MERGE_RULES[index]) == slots(first, second)
    assert model.drops[0] == drops


def test_arrival_order_inside_a_beat():
    fill, (older, newer) = gen_cases.MERGE_BEAT_PAIRS[0]
    results = []
    for pair in ((older, newer), (newer, older)):
        model = model_with_surface()
        run_pixel(model, 0, fill)
        words = [pack_fragment(Fragment(0, mask, 0, color_class, intensity))
                 for mask, color_class, intensity in pair]
        model.fragment_beat(words[0] | words[1] << 64, 3)
        results.append((model.slots[0][0], model.drops[0]))
    assert results[0] == (slots((0xFF, 1, 0x4000), (0xFF, 2, 0x2800)), 1)
    assert results[1] == (slots((0xFF, 1, 0x4000), (0xFF, 5, 0x2400)), 2)


def test_frag_keep():
    model = model_with_surface()
    words = [pack_fragment(Fragment(0, 0xFF, 0, color_class, 0x1000)) for color_class in (1, 2)]
    model.fragment_beat(words[0] | words[1] << 64, 0)
    assert model.slots[0][0] == (0, 0)
    model.fragment_beat(words[0] | words[1] << 64, 2)
    assert model.slots[0][0] == slots((0xFF, 2, 0x1000), None)
    model.fragment_beat(words[0] | words[1] << 64, 1)
    assert model.slots[0][0] == slots((0xFF, 2, 0x1000), (0xFF, 1, 0x1000))


def test_drop_counter_saturates():
    model = model_with_surface()
    run_pixel(model, 0, [(0xFF, 1, 0x8000), (0xFF, 2, 0x8000)])
    model.drops[0] = 0xFFFFFFFE
    run_pixel(model, 0, [(0x01, 3, 0x0100)] * 2)
    assert model.drops[0] == 0xFFFFFFFF
    assert model.drop_word() == 0xFFFFFFFF


# Occlusion

def test_occlusion_depths():
    assert occlude(0xFF, 0x400001, 0xFF, 0x400000) == 0x00
    assert occlude(0xFF, 0x3FFFFF, 0xFF, 0x400000) == 0xFF
    assert occlude(0xFF, 0x400000, 0xFF, 0x400000) == 0xFF
    assert occlude(0xFF, 0x200000, 0x0F, 0x100000) == 0xF0
    assert occlude(0xFF, 0xFFFFFF, 0x00, 0x000000) == 0xFF


def test_hidden_fragment_discarded():
    pixel = 0
    surface_mask, surface_depth = 0xF0, 0x800000
    hidden_depth = surface_depth + 1

    # Same-class slot keeps its intensity
    model = model_with_surface(surface_mask, surface_depth)
    run_pixel(model, pixel, [(0x0F, 2, 0x8000)])
    outcome = model.add_fragment(Fragment(pixel, 0xF0, hidden_depth, 2, 0x8000))
    assert outcome == "discarded"
    assert model.slots[0][0] == slots((0x0F, 2, 0x8000), None)

    # Free slot stays free
    model.add_fragment(Fragment(pixel, 0x30, hidden_depth, 3, 0xFFFF))
    assert model.slots[0][0] == slots((0x0F, 2, 0x8000), None)

    # Two full slots, no drop
    run_pixel(model, pixel, [(0x0F, 1, 0x1000)])
    model.add_fragment(Fragment(pixel, 0xF0, hidden_depth, 7, 0xFFFF))
    model.add_fragment(Fragment(pixel, 0x00, 0, 7, 0xFFFF))
    assert model.slots[0][0] == slots((0x0F, 2, 0x8000), (0x0F, 1, 0x1000))
    assert model.drops == [0, 0, 0, 0]
    assert model.stats[0]["discarded"] == 4


def test_hidden_same_class_does_not_brighten():
    model = model_with_surface(0xFF, 0x800000)
    model.write_palette(2, *palette_words(0x8000, 0x4000, 0x2000))
    model.add_fragment(Fragment(0, 0xFF, 0x7FFFFF, 2, 0x8000))
    model.add_fragment(Fragment(0, 0xFF, 0x800001, 2, 0x8000))
    assert unpack_pixel(model.drain()[0]) == (0x4000, 0x2000, 0x1000)


def test_weakness_from_visible_samples():
    model = model_with_surface(0xFC, 0x100000)
    run_pixel(model, 0, [(0xFF, 1, 0x4000), (0xFF, 2, 0x4000)])
    assert model.add_fragment(Fragment(0, 0xFF, 0x200000, 3, 0x8000)) == DROPPED_NEW
    assert model.drops[0] == 1


# Resolve

def test_full_slot_at_unit_intensity_gives_palette():
    palette = [(0, 0, 0)] * 16
    palette[5] = (0x1234, 0xABCD, 0xFFFF)
    assert resolve(slots((0xFF, 5, 0x10000), None), palette) == (0x1234, 0xABCD, 0xFFFF)
    assert resolve(slots((0x0F, 5, 0x10000), None), palette) == (0x091A, 0x55E6, 0x7FFF)
    assert resolve(slots(None, None), palette) == (0, 0, 0)


def test_resolve_floors_the_sum():
    palette = [(1, 3, 0)] * 16
    one_slot = slots((0x0F, 1, 0x10000), None)
    both = slots((0x0F, 1, 0x10000), (0x0F, 2, 0x10000))
    assert resolve(one_slot, palette) == (0, 1, 0)
    assert resolve(both, palette) == (1, 3, 0)


def test_resolve_clips_at_16_bits():
    palette = [(0xFFFF, 0x1000, 0x0FFF)] * 16
    assert resolve(slots((0xFF, 0, 0xFFFFF), None), palette) == (0xFFFF, 0xFFFF, 0xFFEF)


def test_drain_packs_lanes_and_clears():
    model = model_with_surface()
    model.write_palette(1, *palette_words(0x0001, 0x0002, 0x0003))
    model.add_fragment(Fragment(pixel_at(2, 7), 0xFF, 0, 1, 0x10000 - 1))
    model.add_fragment(Fragment(pixel_at(2, 7), 0x01, 0, 1, 0x0001))
    beats = model.drain()
    assert beats[7] == (0x0003 << 32 | 0x0002 << 16 | 0x0001) << 96
    assert sum(beats) == beats[7]
    assert model.drain()[7] == 0


# Case files

@pytest.mark.parametrize("name", sorted(gen_cases.BUILDERS))
def test_case_layout(name):
    first = gen_cases.build(name).text()
    assert first == gen_cases.build(name).text()
    lines = first.splitlines()
    assert lines[0] == gen_cases.HEADER
    assert all(len(line) == 64 and "/" not in line for line in lines[1:])
    assert len(lines) - 1 <= gen_cases.RECORD_LIMIT
    assert lines[-1] == "0" * 64


def test_zero_case_first_tile_black():
    records = gen_cases.build("zero").records
    pixels = [record for record in records if record >> 248 == 4]
    fragments = [record for record in records if record >> 248 == 3]
    assert fragments[0] >> 128 == 0x03 << 120 | 0b100
    assert all(record & ((1 << 192) - 1) == 0 for record in pixels[:256])
    assert any(record & ((1 << 192) - 1) for record in pixels[256:])


@pytest.mark.parametrize("name", sorted(gen_cases.BUILDERS))
def test_committed_case_agrees_with_model(name):
    path = os.path.join(CASE_DIR, f"{name}.hex")
    assert os.path.exists(path), f"{path} is missing; run make cases"
    assert check_pixels.check_records(read_records(path)) == []


def test_checker_rejects_wrong_pixel(tmp_path):
    records = list(gen_cases.build("zero").records)
    pixel_indexes = [index for index, record in enumerate(records) if record >> 248 == 4]
    wrong = pixel_indexes[256 + 3]
    records[wrong] ^= 1 << (48 * 2 + 16)
    messages = check_pixels.check_records(records)
    assert messages == [messages[0]]
    assert "tile 1 quad 3 lane 2 green" in messages[0]

    path = tmp_path / "wrong.hex"
    path.write_text("\n".join(format_record(record) for record in records) + "\n")
    result = subprocess.run([sys.executable, os.path.join(MODEL_DIR, "check_pixels.py"), str(path)],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL" in result.stdout


def test_checker_rejects_wrong_drops():
    records = list(gen_cases.build("merge").records)
    drops = [index for index, record in enumerate(records) if record >> 248 == 5]
    assert len(drops) == 1
    records[drops[0]] += 1 << 32
    messages = check_pixels.check_records(records)
    assert len(messages) == 1
    assert "lane 1 drops" in messages[0]


# Every chosen pixel of occlude.hex: (slot 0, slot 1, drops) after its fragments
OCCLUDE_RESULTS = [
    (None, None, 0),
    ((0xFF, 1, 0x8000), None, 0),
    ((0xFF, 1, 0x8000), None, 0),
    ((0xF0, 2, 0x8000), None, 0),
    ((0xFF, 2, 0x8000), None, 0),
    ((0xFF, 3, 0x8000), None, 0),
    ((0xFF, 4, 0x8000), None, 0),
    (None, None, 0),
    ((0xFF, 4, 0x8000), None, 0),
    (None, None, 0),
    ((0xC3, 5, 0x8000), None, 0),
    (None, None, 0),
    ((0xFF, 2, 0x8000), None, 0),
    ((0xF0, 2, 0x8000), None, 0),
    ((0x0F, 1, 0x4000), (0x0F, 4, 0x2000), 0),
    ((0x0F, 1, 0x1000), (0x0F, 2, 0x1000), 0),
    ((0x0F, 1, 0x1000), (0x0F, 2, 0x1000), 1),
    ((0xFF, 1, 0x1000), (0xFF, 2, 0x1000), 0),
    ((0xFF, 1, 0x4000), (0xFF, 2, 0x4000), 1),
    ((0x0F, 5, 0x2000), None, 0),
    ((0x0F, 3, 0x8000), (0xFF, 2, 0x2000), 1),
]


@pytest.mark.parametrize("index", range(len(gen_cases.OCCLUDE_RULES)))
def test_occlude_case_pixels(index):
    assert len(OCCLUDE_RESULTS) == len(gen_cases.OCCLUDE_RULES)
    (surface_mask, surface_depth), steps = gen_cases.OCCLUDE_RULES[index]
    first, second, drops = OCCLUDE_RESULTS[index]
    model = model_with_surface(surface_mask, surface_depth)
    for mask, depth, color_class, intensity in steps:
        model.add_fragment(Fragment(0, mask, depth, color_class, intensity))
    assert model.slots[0][0] == slots(first, second)
    assert model.drops[0] == drops


def test_occlude_chain():
    model = model_with_surface(*gen_cases.OCCLUDE_CHAIN_SURFACE)
    for mask, depth, color_class, intensity in gen_cases.OCCLUDE_CHAIN:
        model.add_fragment(Fragment(0, mask, depth, color_class, intensity))
    assert model.slots[0][0] == slots((0xFF, 1, 0x3000), (0xF0, 3, 0x3000))


# Tile drop counts

def drop_in_lane(model, lane, count, quad=0):
    """Fill one pixel of the lane with two strong lights, then give it count weak lights, each dropped."""
    pixel = pixel_at(lane, quad)
    run_pixel(model, pixel, [(0xFF, 1, 0x8000), (0xFF, 2, 0x8000)] + [(0x01, 3, 0x0100)] * count)


def tile_drops_words(model):
    return [model.tile_drops_word(lane) for lane in range(4)]


def test_tile_drops_copied_at_drain_start():
    model = model_with_surface()
    drop_in_lane(model, 0, 3)
    drop_in_lane(model, 2, 1)
    assert tile_drops_words(model) == [0, 0, 0, 0]
    model.drain()
    assert tile_drops_words(model) == [1 << 16 | 3, 1 << 16, 1 << 16 | 1, 1 << 16]
    assert model.tile_drops == [0, 0, 0, 0]
    drop_in_lane(model, 1, 2)
    assert tile_drops_words(model) == [1 << 16 | 3, 1 << 16, 1 << 16 | 1, 1 << 16]
    model.drain()
    assert tile_drops_words(model) == [2 << 16, 2 << 16 | 2, 2 << 16, 2 << 16]
    assert model.drops == [3, 2, 1, 0]


def test_tile_without_drops_steps_the_number():
    model = model_with_surface()
    drop_in_lane(model, 3, 4)
    model.drain()
    run_pixel(model, pixel_at(3, 5), [(0xFF, 1, 0x8000)])
    model.drain()
    assert tile_drops_words(model) == [2 << 16] * 4


def test_last_fragment_of_a_tile_counted():
    model = model_with_surface()
    drop_in_lane(model, 1, 0)
    words = [pack_fragment(Fragment(pixel_at(1, 0), 0x01, 0, color_class, 0x0100)) for color_class in (3, 4)]
    model.fragment_beat(words[0] | words[1] << 64, 2)
    model.drain()
    assert model.tile_drops_word(1) == 1 << 16 | 1


def test_tile_drops_saturate_and_restart():
    model = model_with_surface()
    drop_in_lane(model, 0, 0)
    model.tile_drops[0] = 0xFFFE
    model.drops[0] = 0xFFFE
    run_pixel(model, pixel_at(0, 0), [(0x01, 3, 0x0100)] * 3)
    assert model.tile_drops[0] == 0xFFFF
    assert model.drops[0] == 0x10001
    model.drain()
    assert model.tile_drops_word(0) == 1 << 16 | 0xFFFF
    drop_in_lane(model, 0, 2)
    model.drain()
    assert model.tile_drops_word(0) == 2 << 16 | 2


def test_tile_number_wraps():
    model = model_with_surface()
    model.tile_number = 0xFFFE
    model.drain()
    assert model.tile_drops_word(2) == 0xFFFF << 16
    model.drain()
    assert model.tile_drops_word(2) == 0


def test_drop_clear_leaves_tile_drops():
    model = model_with_surface()
    drop_in_lane(model, 0, 2)
    model.drain()
    drop_in_lane(model, 0, 3)
    model.drop_clear()
    assert model.drops == [0, 0, 0, 0]
    assert model.tile_drops_word(0) == 1 << 16 | 2
    model.drain()
    assert model.tile_drops_word(0) == 2 << 16 | 3


def test_reset_clears_tile_drops_and_abandons_the_tile():
    model = model_with_surface()
    drop_in_lane(model, 0, 2)
    model.drain()
    drop_in_lane(model, 0, 5)
    model.reset()
    assert tile_drops_words(model) == [0, 0, 0, 0]
    assert model.drops == [0, 0, 0, 0]
    drop_in_lane(model, 0, 1)
    model.drain()
    assert tile_drops_words(model) == [1 << 16 | 1, 1 << 16, 1 << 16, 1 << 16]


def test_bist_run_between_tiles_leaves_tile_drops():
    model = model_with_surface()
    drop_in_lane(model, 3, 2)
    model.drain()
    model.run_bist()
    assert model.tile_drops_word(3) == 1 << 16 | 2
    drop_in_lane(model, 3, 1)
    model.drain()
    assert model.tile_drops_word(3) == 2 << 16 | 1


def replay_case(path):
    """The case's records through a model from reset: each drain's TILE_DROPS counts and the DROPS records."""
    model = LpaModel()
    surface = []
    copies = []
    drop_records = []
    for record in read_records(path):
        opcode = record >> 248
        if opcode == OP_PALETTE:
            model.write_palette((record >> 240) & 0xF, (record >> 32) & 0xFFFFFFFF, record & 0xFFFFFFFF)
        elif opcode == OP_SURFACE:
            surface.append(record & ((1 << 128) - 1))
            if len(surface) == 256:
                model.load_surface(surface)
                surface = []
        elif opcode == OP_FRAGMENT:
            model.fragment_beat(record & ((1 << 128) - 1), (record >> 128) & 3)
            if record >> 130 & 1:
                model.drain()
                copies.append([model.tile_drops_word(lane) for lane in range(4)])
        elif opcode == OP_DROPS:
            drop_records.append([(record >> (32 * lane)) & 0xFFFFFFFF for lane in range(4)])
    return copies, drop_records


# TILE_DROPS0..3 after each drain of tileend.hex
TILEEND_TILE_DROPS = [
    [1 << 16 | 24, 1 << 16 | 25, 1 << 16 | 19, 1 << 16 | 29],
    [2 << 16 | 3, 2 << 16 | 2, 2 << 16 | 0, 2 << 16 | 4],
]


def test_tileend_tile_drops():
    copies, _ = replay_case(os.path.join(CASE_DIR, "tileend.hex"))
    assert copies == TILEEND_TILE_DROPS


@pytest.mark.parametrize("name", sorted(gen_cases.BUILDERS))
def test_case_tile_drops_add_up_to_drops(name):
    copies, drop_records = replay_case(os.path.join(CASE_DIR, f"{name}.hex"))
    assert [copy[0] >> 16 for copy in copies] == list(range(1, len(copies) + 1))
    assert drop_records[-1] == [sum(copy[lane] & 0xFFFF for copy in copies) for lane in range(4)]


# Drop flag

def dropped(model):
    return model.status_word() & STATUS_DROPPED != 0


def fill_pixel(model, lane, quad=0):
    run_pixel(model, pixel_at(lane, quad), [(0xFF, 1, 0x8000), (0xFF, 2, 0x8000)])


def weak_beat(lane, quad=0):
    """A beat whose one fragment is dropped by a full pixel of the lane."""
    return pack_fragment(Fragment(pixel_at(lane, quad), 0x01, 0, 3, 0x0100)), 1


@pytest.mark.parametrize("lane", range(4))
def test_dropped_set_by_a_drop_of_each_lane(lane):
    model = model_with_surface()
    fill_pixel(model, lane)
    assert model.status_word() == 0
    model.fragment_beat(*weak_beat(lane))
    assert model.status_word() == STATUS_DROPPED
    assert model.drops == [int(other == lane) for other in range(4)]


def test_dropped_not_set_by_merges_or_hidden_fragments():
    model = model_with_surface(mask=0xFF, depth=0x000010)
    for color_class in (1, 2, 3):
        model.add_fragment(Fragment(0, 0xFF, 0x000020, color_class, 0x8000))
    assert model.stats[0]["discarded"] == 3
    assert not dropped(model)
    model = model_with_surface()
    run_pixel(model, 0, [(0xFF, 1, 0x8000), (0xFF, 2, 0x8000), (0x0F, 1, 0x0100), (0xF0, 2, 0x0100)])
    assert model.drops == [0, 0, 0, 0]
    assert not dropped(model)


def test_replaced_slot_sets_dropped():
    model = model_with_surface()
    run_pixel(model, pixel_at(2, 7), [(0x01, 1, 0x0100), (0x01, 2, 0x0100), (0xFF, 3, 0x8000)])
    assert model.stats[2][REPLACED] == 1
    assert dropped(model)


def test_drop_clear_clears_dropped():
    model = model_with_surface()
    drop_in_lane(model, 1, 2)
    drop_in_lane(model, 3, 1)
    assert dropped(model)
    model.drop_clear()
    assert model.drops == [0, 0, 0, 0]
    assert not dropped(model)
    model.fragment_beat(*weak_beat(3))
    assert dropped(model)


def test_clear_wins_over_a_drop_in_the_same_cycle():
    model = model_with_surface()
    fill_pixel(model, 2)
    model.fragment_beat(*weak_beat(2), drop_clear=True)
    assert model.drops == [0, 0, 0, 0]
    assert not dropped(model)
    assert model.tile_drops == [0, 0, 1, 0]
    model.fragment_beat(*weak_beat(2))
    assert model.drops == [0, 0, 1, 0]
    assert dropped(model)


def test_clear_with_the_flag_already_set_and_a_drop():
    model = model_with_surface()
    drop_in_lane(model, 0, 1)
    fill_pixel(model, 1)
    model.fragment_beat(*weak_beat(1), drop_clear=True)
    assert not dropped(model)


def test_reset_clears_dropped():
    model = model_with_surface()
    drop_in_lane(model, 0, 1)
    model.reset()
    assert not dropped(model)
    assert model.drop_word() == 0


def test_bus_reset_init_and_bist_leave_dropped():
    model = model_with_surface()
    drop_in_lane(model, 2, 3)
    model.bus_reset()
    assert dropped(model)
    model.run_bist()
    assert dropped(model)
    assert model.drops == [0, 0, 3, 0]
    model.drain()
    assert dropped(model)


def test_dropped_stays_set_at_saturation():
    model = model_with_surface()
    fill_pixel(model, 0)
    model.drops[0] = DROP_MAX - 1
    model.fragment_beat(*weak_beat(0))
    model.fragment_beat(*weak_beat(0))
    assert model.drops[0] == DROP_MAX
    assert dropped(model)


@pytest.mark.parametrize("name", sorted(gen_cases.BUILDERS))
def test_case_dropped_agrees_with_drops(name):
    model = LpaModel()
    surface = []
    for record in read_records(os.path.join(CASE_DIR, f"{name}.hex")):
        opcode = record >> 248
        if opcode == OP_SURFACE:
            surface.append(record & ((1 << 128) - 1))
            if len(surface) == 256:
                model.load_surface(surface)
                surface = []
        elif opcode == OP_FRAGMENT:
            model.fragment_beat(record & ((1 << 128) - 1), (record >> 128) & 3)
        elif opcode == OP_DROPS:
            assert dropped(model) == (record & ((1 << 128) - 1) != 0)
