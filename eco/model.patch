diff -ruN a/model/lpa_model.py b/model/lpa_model.py
--- a/model/lpa_model.py	2026-12-24 04:22:43.464806967 +0000
+++ b/model/lpa_model.py	2026-12-24 06:05:16.137586714 +0000
@@ -10,6 +10,8 @@
 INTENSITY_MAX = 0xFFFFF
 CHANNEL_MAX = 0xFFFF
 DROP_MAX = 0xFFFFFFFF
+TILE_DROP_MAX = 0xFFFF
+TILE_NUMBER_MASK = 0xFFFF
 RESOLVE_SHIFT = 19
 
 # Merge outcomes
@@ -171,6 +173,29 @@
         self.drops = [0] * LANES
         self.stats = [dict.fromkeys(OUTCOMES + ("discarded", "saturated"), 0) for _ in range(LANES)]
 
+        # Drops of the tile in progress, and TILE_DROPS: the last drained tile's counts and number
+        self.tile_drops = [0] * LANES
+        self.tile_copy = [0] * LANES
+        self.tile_number = 0
+
+    # Resets, BIST and DROP_CLEAR
+
+    def reset(self):
+        """rst_n: palette and counters to 0, a tile in progress abandoned and its slots cleared by INIT."""
+        self.palette = [(0, 0, 0)] * CLASSES
+        self.slots = [[(0, 0)] * QUADS for _ in range(LANES)]
+        self.drops = [0] * LANES
+        self.tile_drops = [0] * LANES
+        self.tile_copy = [0] * LANES
+        self.tile_number = 0
+
+    def run_bist(self):
+        """A BIST run between tiles, with the INIT after it, which clears the slots and nothing else."""
+        self.slots = [[(0, 0)] * QUADS for _ in range(LANES)]
+
+    def drop_clear(self):
+        self.drops = [0] * LANES
+
     # Palette
 
     def write_palette(self, color_class, rg_word, b_word):
@@ -214,6 +239,7 @@
                 stats["saturated"] += 1
         if outcome in (DROPPED_NEW, REPLACED):
             self.drops[lane] = min(DROP_MAX, self.drops[lane] + 1)
+            self.tile_drops[lane] = min(TILE_DROP_MAX, self.tile_drops[lane] + 1)
         return outcome
 
     def fragment_beat(self, frag_data, frag_keep):
@@ -230,7 +256,14 @@
             pix_data |= pack_pixel(red, green, blue) << (48 * lane)
         return pix_data
 
+    def start_drain(self):
+        """TILE_DROPS take the tile's counts and the next number, and the counts restart from 0."""
+        self.tile_copy = list(self.tile_drops)
+        self.tile_drops = [0] * LANES
+        self.tile_number = (self.tile_number + 1) & TILE_NUMBER_MASK
+
     def drain(self):
+        self.start_drain()
         beats = [self.resolve_quad(quad) for quad in range(QUADS)]
         self.slots = [[(0, 0)] * QUADS for _ in range(LANES)]
         return beats
@@ -241,6 +274,10 @@
             word |= self.drops[lane] << (32 * lane)
         return word
 
+    def tile_drops_word(self, lane):
+        """TILE_DROPS<lane> as read: the number in bits 31:16, the count in bits 15:0."""
+        return self.tile_number << 16 | self.tile_copy[lane]
+
 
 # Case records
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-24 04:22:43.464953381 +0000
+++ b/model/test_model.py	2026-12-24 06:05:28.431894090 +0000
@@ -7,9 +7,9 @@
 import check_pixels
 import gen_cases
 from lpa_model import (
-    DROPPED_NEW, FREE_SLOT, MERGED, REPLACED, Fragment, LpaModel, fragment_record, format_record,
-    lane_of, merge, occlude, pack_fragment, palette_record, palette_words, pixel_at, quad_of,
-    read_records, resolve, slot_word, unpack_fragment, unpack_pixel)
+    DROPPED_NEW, FREE_SLOT, MERGED, OP_DROPS, OP_FRAGMENT, OP_PALETTE, OP_SURFACE, REPLACED, Fragment,
+    LpaModel, fragment_record, format_record, lane_of, merge, occlude, pack_fragment, palette_record,
+    palette_words, pixel_at, quad_of, read_records, resolve, slot_word, unpack_fragment, unpack_pixel)
 
 MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
 CASE_DIR = os.path.join(os.path.dirname(MODEL_DIR), "tests", "cases")
@@ -408,3 +408,152 @@
     for mask, depth, color_class, intensity in gen_cases.OCCLUDE_CHAIN:
         model.add_fragment(Fragment(0, mask, depth, color_class, intensity))
     assert model.slots[0][0] == slots((0xFF, 1, 0x3000), (0xF0, 3, 0x3000))
+
+
+# Tile drop counts
+
+def drop_in_lane(model, lane, count, quad=0):
+    """Fill one pixel of the lane with two strong lights, then give it count weak lights, each dropped."""
+    pixel = pixel_at(lane, quad)
+    run_pixel(model, pixel, [(0xFF, 1, 0x8000), (0xFF, 2, 0x8000)] + [(0x01, 3, 0x0100)] * count)
+
+
+def tile_drops_words(model):
+    return [model.tile_drops_word(lane) for lane in range(4)]
+
+
+def test_tile_drops_copied_at_drain_start():
+    model = model_with_surface()
+    drop_in_lane(model, 0, 3)
+    drop_in_lane(model, 2, 1)
+    assert tile_drops_words(model) == [0, 0, 0, 0]
+    model.drain()
+    assert tile_drops_words(model) == [1 << 16 | 3, 1 << 16, 1 << 16 | 1, 1 << 16]
+    assert model.tile_drops == [0, 0, 0, 0]
+    drop_in_lane(model, 1, 2)
+    assert tile_drops_words(model) == [1 << 16 | 3, 1 << 16, 1 << 16 | 1, 1 << 16]
+    model.drain()
+    assert tile_drops_words(model) == [2 << 16, 2 << 16 | 2, 2 << 16, 2 << 16]
+    assert model.drops == [3, 2, 1, 0]
+
+
+def test_tile_without_drops_steps_the_number():
+    model = model_with_surface()
+    drop_in_lane(model, 3, 4)
+    model.drain()
+    run_pixel(model, pixel_at(3, 5), [(0xFF, 1, 0x8000)])
+    model.drain()
+    assert tile_drops_words(model) == [2 << 16] * 4
+
+
+def test_last_fragment_of_a_tile_counted():
+    model = model_with_surface()
+    drop_in_lane(model, 1, 0)
+    words = [pack_fragment(Fragment(pixel_at(1, 0), 0x01, 0, color_class, 0x0100)) for color_class in (3, 4)]
+    model.fragment_beat(words[0] | words[1] << 64, 2)
+    model.drain()
+    assert model.tile_drops_word(1) == 1 << 16 | 1
+
+
+def test_tile_drops_saturate_and_restart():
+    model = model_with_surface()
+    drop_in_lane(model, 0, 0)
+    model.tile_drops[0] = 0xFFFE
+    model.drops[0] = 0xFFFE
+    run_pixel(model, pixel_at(0, 0), [(0x01, 3, 0x0100)] * 3)
+    assert model.tile_drops[0] == 0xFFFF
+    assert model.drops[0] == 0x10001
+    model.drain()
+    assert model.tile_drops_word(0) == 1 << 16 | 0xFFFF
+    drop_in_lane(model, 0, 2)
+    model.drain()
+    assert model.tile_drops_word(0) == 2 << 16 | 2
+
+
+def test_tile_number_wraps():
+    model = model_with_surface()
+    model.tile_number = 0xFFFE
+    model.drain()
+    assert model.tile_drops_word(2) == 0xFFFF << 16
+    model.drain()
+    assert model.tile_drops_word(2) == 0
+
+
+def test_drop_clear_leaves_tile_drops():
+    model = model_with_surface()
+    drop_in_lane(model, 0, 2)
+    model.drain()
+    drop_in_lane(model, 0, 3)
+    model.drop_clear()
+    assert model.drops == [0, 0, 0, 0]
+    assert model.tile_drops_word(0) == 1 << 16 | 2
+    model.drain()
+    assert model.tile_drops_word(0) == 2 << 16 | 3
+
+
+def test_reset_clears_tile_drops_and_abandons_the_tile():
+    model = model_with_surface()
+    drop_in_lane(model, 0, 2)
+    model.drain()
+    drop_in_lane(model, 0, 5)
+    model.reset()
+    assert tile_drops_words(model) == [0, 0, 0, 0]
+    assert model.drops == [0, 0, 0, 0]
+    drop_in_lane(model, 0, 1)
+    model.drain()
+    assert tile_drops_words(model) == [1 << 16 | 1, 1 << 16, 1 << 16, 1 << 16]
+
+
+def test_bist_run_between_tiles_leaves_tile_drops():
+    model = model_with_surface()
+    drop_in_lane(model, 3, 2)
+    model.drain()
+    model.run_bist()
+    assert model.tile_drops_word(3) == 1 << 16 | 2
+    drop_in_lane(model, 3, 1)
+    model.drain()
+    assert model.tile_drops_word(3) == 2 << 16 | 1
+
+
+def replay_case(path):
+    """The case's records through a model from reset: each drain's TILE_DROPS counts and the DROPS records."""
+    model = LpaModel()
+    surface = []
+    copies = []
+    drop_records = []
+    for record in read_records(path):
+        opcode = record >> 248
+        if opcode == OP_PALETTE:
+            model.write_palette((record >> 240) & 0xF, (record >> 32) & 0xFFFFFFFF, record & 0xFFFFFFFF)
+        elif opcode == OP_SURFACE:
+            surface.append(record & ((1 << 128) - 1))
+            if len(surface) == 256:
+                model.load_surface(surface)
+                surface = []
+        elif opcode == OP_FRAGMENT:
+            model.fragment_beat(record & ((1 << 128) - 1), (record >> 128) & 3)
+            if record >> 130 & 1:
+                model.drain()
+                copies.append([model.tile_drops_word(lane) for lane in range(4)])
+        elif opcode == OP_DROPS:
+            drop_records.append([(record >> (32 * lane)) & 0xFFFFFFFF for lane in range(4)])
+    return copies, drop_records
+
+
+# TILE_DROPS0..3 after each drain of tileend.hex
+TILEEND_TILE_DROPS = [
+    [1 << 16 | 24, 1 << 16 | 25, 1 << 16 | 19, 1 << 16 | 29],
+    [2 << 16 | 3, 2 << 16 | 2, 2 << 16 | 0, 2 << 16 | 4],
+]
+
+
+def test_tileend_tile_drops():
+    copies, _ = replay_case(os.path.join(CASE_DIR, "tileend.hex"))
+    assert copies == TILEEND_TILE_DROPS
+
+
+@pytest.mark.parametrize("name", sorted(gen_cases.BUILDERS))
+def test_case_tile_drops_add_up_to_drops(name):
+    copies, drop_records = replay_case(os.path.join(CASE_DIR, f"{name}.hex"))
+    assert [copy[0] >> 16 for copy in copies] == list(range(1, len(copies) + 1))
+    assert drop_records[-1] == [sum(copy[lane] & 0xFFFF for copy in copies) for lane in range(4)]
