--- a/model/lpa_model.py
+++ b/model/lpa_model.py
@@ -14,6 +14,9 @@
 TILE_NUMBER_MASK = 0xFFFF
 RESOLVE_SHIFT = 19
 
+# STATUS bits that the model keeps
+STATUS_DROPPED = 1 << 12
+
 # Merge outcomes
 MERGED = "merged"
 FREE_SLOT = "free_slot"
@@ -193,6 +196,9 @@
         """A BIST run between tiles, with the INIT after it, which clears the slots and nothing else."""
         self.slots = [[(0, 0)] * QUADS for _ in range(LANES)]
 
+    def bus_reset(self):
+        """hresetn alone: only the AHB-Lite side restarts, so no register that the model keeps changes."""
+
     def drop_clear(self):
         self.drops = [0] * LANES
 
@@ -242,10 +248,14 @@
             self.tile_drops[lane] = min(TILE_DROP_MAX, self.tile_drops[lane] + 1)
         return outcome
 
-    def fragment_beat(self, frag_data, frag_keep):
+    def fragment_beat(self, frag_data, frag_keep, drop_clear=False):
+        """One beat of up to two fragments. drop_clear puts a DROP_CLEAR in the cycle in which the beat's drops
+        are counted, and the clear wins over them, though the tile's own counts keep them."""
         for index in range(2):
             if frag_keep >> index & 1:
                 self.add_fragment(unpack_fragment(frag_data >> (64 * index)))
+        if drop_clear:
+            self.drop_clear()
 
     # Drain
 
@@ -278,6 +288,11 @@
         """TILE_DROPS<lane> as read: the number in bits 31:16, the count in bits 15:0."""
         return self.tile_number << 16 | self.tile_copy[lane]
 
+    def status_word(self):
+        """STATUS as far as the model keeps it: DROPPED when any DROPS counter is not 0. Phase, IDLE and the
+        BIST bits are the testbench's to check, so they read 0 here."""
+        return STATUS_DROPPED if any(self.drops) else 0
+
 
 # Case records
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -7,9 +7,10 @@
 import check_pixels
 import gen_cases
 from lpa_model import (
-    DROPPED_NEW, FREE_SLOT, MERGED, OP_DROPS, OP_FRAGMENT, OP_PALETTE, OP_SURFACE, REPLACED, Fragment,
-    LpaModel, fragment_record, format_record, lane_of, merge, occlude, pack_fragment, palette_record,
-    palette_words, pixel_at, quad_of, read_records, resolve, slot_word, unpack_fragment, unpack_pixel)
+    DROP_MAX, DROPPED_NEW, FREE_SLOT, MERGED, OP_DROPS, OP_FRAGMENT, OP_PALETTE, OP_SURFACE, REPLACED,
+    STATUS_DROPPED, Fragment, LpaModel, fragment_record, format_record, lane_of, merge, occlude,
+    pack_fragment, palette_record, palette_words, pixel_at, quad_of, read_records, resolve, slot_word,
+    unpack_fragment, unpack_pixel)
 
 MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
 CASE_DIR = os.path.join(os.path.dirname(MODEL_DIR), "tests", "cases")
@@ -557,3 +558,126 @@
     copies, drop_records = replay_case(os.path.join(CASE_DIR, f"{name}.hex"))
     assert [copy[0] >> 16 for copy in copies] == list(range(1, len(copies) + 1))
     assert drop_records[-1] == [sum(copy[lane] & 0xFFFF for copy in copies) for lane in range(4)]
+
+
+# Drop flag
+
+def dropped(model):
+    return model.status_word() & STATUS_DROPPED != 0
+
+
+def fill_pixel(model, lane, quad=0):
+    run_pixel(model, pixel_at(lane, quad), [(0xFF, 1, 0x8000), (0xFF, 2, 0x8000)])
+
+
+def weak_beat(lane, quad=0):
+    """A beat whose one fragment is dropped by a full pixel of the lane."""
+    return pack_fragment(Fragment(pixel_at(lane, quad), 0x01, 0, 3, 0x0100)), 1
+
+
+@pytest.mark.parametrize("lane", range(4))
+def test_dropped_set_by_a_drop_of_each_lane(lane):
+    model = model_with_surface()
+    fill_pixel(model, lane)
+    assert model.status_word() == 0
+    model.fragment_beat(*weak_beat(lane))
+    assert model.status_word() == STATUS_DROPPED
+    assert model.drops == [int(other == lane) for other in range(4)]
+
+
+def test_dropped_not_set_by_merges_or_hidden_fragments():
+    model = model_with_surface(mask=0xFF, depth=0x000010)
+    for color_class in (1, 2, 3):
+        model.add_fragment(Fragment(0, 0xFF, 0x000020, color_class, 0x8000))
+    assert model.stats[0]["discarded"] == 3
+    assert not dropped(model)
+    model = model_with_surface()
+    run_pixel(model, 0, [(0xFF, 1, 0x8000), (0xFF, 2, 0x8000), (0x0F, 1, 0x0100), (0xF0, 2, 0x0100)])
+    assert model.drops == [0, 0, 0, 0]
+    assert not dropped(model)
+
+
+def test_replaced_slot_sets_dropped():
+    model = model_with_surface()
+    run_pixel(model, pixel_at(2, 7), [(0x01, 1, 0x0100), (0x01, 2, 0x0100), (0xFF, 3, 0x8000)])
+    assert model.stats[2][REPLACED] == 1
+    assert dropped(model)
+
+
+def test_drop_clear_clears_dropped():
+    model = model_with_surface()
+    drop_in_lane(model, 1, 2)
+    drop_in_lane(model, 3, 1)
+    assert dropped(model)
+    model.drop_clear()
+    assert model.drops == [0, 0, 0, 0]
+    assert not dropped(model)
+    model.fragment_beat(*weak_beat(3))
+    assert dropped(model)
+
+
+def test_clear_wins_over_a_drop_in_the_same_cycle():
+    model = model_with_surface()
+    fill_pixel(model, 2)
+    model.fragment_beat(*weak_beat(2), drop_clear=True)
+    assert model.drops == [0, 0, 0, 0]
+    assert not dropped(model)
+    assert model.tile_drops == [0, 0, 1, 0]
+    model.fragment_beat(*weak_beat(2))
+    assert model.drops == [0, 0, 1, 0]
+    assert dropped(model)
+
+
+def test_clear_with_the_flag_already_set_and_a_drop():
+    model = model_with_surface()
+    drop_in_lane(model, 0, 1)
+    fill_pixel(model, 1)
+    model.fragment_beat(*weak_beat(1), drop_clear=True)
+    assert not dropped(model)
+
+
+def test_reset_clears_dropped():
+    model = model_with_surface()
+    drop_in_lane(model, 0, 1)
+    model.reset()
+    assert not dropped(model)
+    assert model.drop_word() == 0
+
+
+def test_bus_reset_init_and_bist_leave_dropped():
+    model = model_with_surface()
+    drop_in_lane(model, 2, 3)
+    model.bus_reset()
+    assert dropped(model)
+    model.run_bist()
+    assert dropped(model)
+    assert model.drops == [0, 0, 3, 0]
+    model.drain()
+    assert dropped(model)
+
+
+def test_dropped_stays_set_at_saturation():
+    model = model_with_surface()
+    fill_pixel(model, 0)
+    model.drops[0] = DROP_MAX - 1
+    model.fragment_beat(*weak_beat(0))
+    model.fragment_beat(*weak_beat(0))
+    assert model.drops[0] == DROP_MAX
+    assert dropped(model)
+
+
+@pytest.mark.parametrize("name", sorted(gen_cases.BUILDERS))
+def test_case_dropped_agrees_with_drops(name):
+    model = LpaModel()
+    surface = []
+    for record in read_records(os.path.join(CASE_DIR, f"{name}.hex")):
+        opcode = record >> 248
+        if opcode == OP_SURFACE:
+            surface.append(record & ((1 << 128) - 1))
+            if len(surface) == 256:
+                model.load_surface(surface)
+                surface = []
+        elif opcode == OP_FRAGMENT:
+            model.fragment_beat(record & ((1 << 128) - 1), (record >> 128) & 3)
+        elif opcode == OP_DROPS:
+            assert dropped(model) == (record & ((1 << 128) - 1) != 0)
