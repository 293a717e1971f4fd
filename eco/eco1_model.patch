--- a/model/arf_model.py
+++ b/model/arf_model.py
@@ -308,7 +308,7 @@
 # VERDICT
 def choose_action(sig_hit, port_hit, src_heavy, dst_flag, map_hit):
     evidence = sig_hit or (port_hit and src_heavy)
-    if map_hit and evidence:
+    if map_hit and (evidence or (port_hit and dst_flag)):
         return DROP
     if evidence or dst_flag or (map_hit and port_hit):
         return MARK
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -646,6 +646,24 @@
         attack(lane, 45, spacing=2)
         case.send(lane, 46, benign_source(), 123, 64, spacing=2)
     sweep(third + 1000)
+
+    # Epoch 3, flagged reflector ports
+    # Each lane flags a destination of its own with one reflector-port packet, and its alarm maps that
+    # destination for every lane. The next reflector-port packets come from a source still under
+    # SRC_THRESHOLD, then the same source once it is heavy, a packet on another port, and one from the
+    # next lane, whose own entry for the destination is not flagged.
+    case.wait_until(third + 3000)
+    for lane in range(LANES):
+        dst = 240 + lane
+        neighbour = (lane + 1) % LANES
+        trigger = case.send(lane, dst, source_hash(lane, 0xE0, 0x7100), 123, 2500, seed=quiet_seed, spacing=2)
+        map_edge = read_edge(trigger.last_edge) + 7
+        repeated = source_hash(lane, 0xE1, 0x7101)
+        case.send(lane, dst, repeated, 123, 100, seed=quiet_seed, at=map_edge)
+        case.send(lane, dst, source_hash(lane, 0xE2, 0x7102), 6000, 100, seed=quiet_seed, spacing=2)
+        for _ in range(3):
+            case.send(lane, dst, repeated, 123, 100, seed=quiet_seed, spacing=3)
+        case.send(neighbour, dst, source_hash(neighbour, 0xE3, 0x7103), 123, 100, seed=quiet_seed, at=map_edge)
     return case
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -258,6 +258,64 @@
     assert choose_action(bool(sig_hit), bool(port_hit), bool(src_heavy), bool(dst_flag), bool(map_hit)) == expected
 
 
+# Rows of the release 1.2 table with sig_hit clear, as (port_hit, src_heavy) and then the actions for
+# (map 0, flag 0), (map 0, flag 1), (map 1, flag 0) and (map 1, flag 1).
+RELEASE_1_2_ROWS = {
+    (0, 0): (FORWARD, MARK, FORWARD, MARK),
+    (0, 1): (FORWARD, MARK, FORWARD, MARK),
+    (1, 0): (FORWARD, MARK, MARK, DROP),
+    (1, 1): (MARK, MARK, DROP, DROP),
+}
+
+
+@pytest.mark.parametrize("port_hit, src_heavy", list(RELEASE_1_2_ROWS))
+def test_action_rows_without_signature(port_hit, src_heavy):
+    columns = [(0, 0), (0, 1), (1, 0), (1, 1)]
+    actions = tuple(choose_action(False, bool(port_hit), bool(src_heavy), bool(dst_flag), bool(map_hit))
+                    for map_hit, dst_flag in columns)
+    assert actions == RELEASE_1_2_ROWS[(port_hit, src_heavy)]
+
+
+def test_action_rows_with_signature():
+    for port_hit in (False, True):
+        for src_heavy in (False, True):
+            for dst_flag in (False, True):
+                assert choose_action(True, port_hit, src_heavy, dst_flag, False) == MARK
+                assert choose_action(True, port_hit, src_heavy, dst_flag, True) == DROP
+
+
+def test_flagged_reflector_dropped_and_counted():
+    model = flag_model()
+    model.ahb_write(MAP_SET, 40)
+    model.ahb_write(lane_address(0, SRC_THRESHOLD), 3)
+    configure_comparator(model, 1, 0, port=123, index=15, sig_class=0)
+    packets = [
+        good(100, dst=40, src=0x101, port=123, length=500, tag=1),
+        good(1001, dst=40, src=0x101, port=123, length=500, tag=2),
+        good(1003, dst=40, src=0x202, port=4000, length=100, tag=3),
+        good(1005, dst=41, src=0x303, port=123, length=500, tag=4),
+        good(1007, lane=1, dst=40, src=0x404, port=123, length=500, tag=5),
+    ]
+    verdicts, _ = model.run(packets)
+    seen = {verdict.pkt_tag: verdict for verdict in verdicts}
+
+    # same fields inside the post-reset clear
+    assert (seen[1].action, seen[1].port_hit, seen[1].map_hit, seen[1].dst_flag) == (NOT_INSPECTED, True, True, False)
+
+    entries = {tag: (seen[tag].sig_hit, seen[tag].port_hit, seen[tag].src_heavy, seen[tag].dst_flag, seen[tag].map_hit)
+               for tag in (2, 3, 4, 5)}
+    assert entries == {
+        2: (False, True, False, True, True),
+        3: (False, False, False, True, True),
+        4: (False, True, False, True, False),
+        5: (False, True, False, False, True),
+    }
+    assert [seen[tag].action for tag in (2, 3, 4, 5)] == [DROP, MARK, MARK, MARK]
+    assert seen[2].data >> 14 & 0x3 == DROP
+    assert model.ahb_read(lane_address(0, DROP_COUNT)) == 1
+    assert model.ahb_read(lane_address(1, DROP_COUNT)) == 0
+
+
 # FRAMING AND TIMING
 def test_read_edge_phase():
     assert read_edge(301) == 302
@@ -483,6 +541,23 @@
         assert model.ahb_read(entry >> 32) == entry & 0xFFFFFFFF
 
 
+def test_map_case_holds_flagged_reflectors(tmp_path):
+    import gen_cases
+
+    case = gen_cases.build_map()
+    case.finish(tmp_path)
+    actions = {}
+    for verdict in case.model.verdicts:
+        if verdict.action != NOT_INSPECTED:
+            entry = (verdict.sig_hit, verdict.port_hit, verdict.src_heavy, verdict.dst_flag, verdict.map_hit)
+            actions.setdefault(entry, set()).add(verdict.action)
+    assert actions[(False, True, False, True, True)] == {DROP}
+    assert actions[(False, True, True, True, True)] == {DROP}
+    assert actions[(False, True, False, False, True)] == {MARK}
+    assert actions[(False, True, False, True, False)] == {MARK}
+    assert actions[(False, False, False, True, True)] == {MARK}
+
+
 def test_generation_is_repeatable(tmp_path):
     import gen_cases
 
