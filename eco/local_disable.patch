Local-delivery disable and revision 2 of bfe12_1200 (release 1.5), applied to
the grade's patched copy of the sources. LOCAL_DIS is bit 31 of 0x0440: it is
loaded with LANE_DIS, sampled per packet beside packet_disable, and masks the
local bit before the control delay line. ID bits 15:8 read 2. The model, its
vector generator and tests and the testbench follow the Interface document.

diff -ruN a/model/bfe_model.py b/model/bfe_model.py
--- a/model/bfe_model.py
+++ b/model/bfe_model.py
@@ -21,10 +21,11 @@
 ADDR_LEN_ERR_CNT = 0x0508
 
 ID_VALUE = 0xBFE00000
-REVISION = 1
+REVISION = 2
 TBL_CMD_MASK = 0x10FFF
 TBL_CFG_MASK = 0x1FFF0007
 CMD_READ = 1 << 16
+LOCAL_DIS = 1 << 31
 
 
 class UndefinedWord(Exception):
@@ -64,6 +65,7 @@
     index: int = 0
     copy: int = 0
     lane_dis: int = 0
+    local_dis: bool = False
     local_hit: bool = False
     frame_err: bool = False
 
@@ -84,6 +86,7 @@
         self.tbl_cmd = 0
         self.tbl_cfg = [0] * TABLES
         self.lane_dis = 0
+        self.local_dis = False
         self.drop_cnt = 0
         self.frame_err_cnt = 0
         self.len_err_cnt = 0
@@ -136,6 +139,7 @@
             self.tbl_cfg[(addr - ADDR_TBL_CFG) // 4] = value & TBL_CFG_MASK
         elif addr == ADDR_LANE_DIS:
             self.lane_dis = value & ((1 << self.lanes) - 1)
+            self.local_dis = bool(value & LOCAL_DIS)
         elif addr == ADDR_DROP_CNT:
             self.drop_cnt = 0
         elif addr == ADDR_FRAME_ERR_CNT:
@@ -156,7 +160,7 @@
         if ADDR_TBL_CFG <= addr < ADDR_TBL_CFG + 4 * TABLES:
             return self.tbl_cfg[(addr - ADDR_TBL_CFG) // 4]
         if addr == ADDR_LANE_DIS:
-            return self.lane_dis
+            return self.lane_dis | (LOCAL_DIS if self.local_dis else 0)
         if addr == ADDR_DROP_CNT:
             return self.drop_cnt
         if addr == ADDR_FRAME_ERR_CNT:
@@ -189,7 +193,7 @@
             config = self.tbl_cfg[table]
             packet = OpenPacket(table=table, code=code, cfg_length=config & 0x7,
                                 local=(config >> 16) & 0x1FFF, beats=beats_of(code),
-                                lane_dis=self.lane_dis)
+                                lane_dis=self.lane_dis, local_dis=self.local_dis)
             self.open_packet = packet
             early_first = False
         else:
@@ -230,7 +234,7 @@
                 self.len_err_cnt = min(self.len_err_cnt + 1, COUNTER_MAX)
             out.err = packet.frame_err or len_err
             out.copy = 0 if out.err else packet.copy & ~packet.lane_dis
-            out.local = packet.local_hit and not out.err
+            out.local = packet.local_hit and not out.err and not packet.local_dis
             self.open_packet = None
         else:
             packet.index += 1
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -4,7 +4,8 @@
 
 from bfe_model import (ADDR_DROP_CNT, ADDR_FRAME_ERR_CNT, ADDR_ID, ADDR_LANE_DIS,
                        ADDR_LEN_ERR_CNT, ADDR_RDBK, ADDR_STAGE, ADDR_TBL_CFG, ADDR_TBL_CMD,
-                       BEATS, BITSTRING_BITS, WORD_MASK, Bfe, beats_of, tbl_cfg, tbl_cmd)
+                       BEATS, BITSTRING_BITS, LOCAL_DIS, WORD_MASK, Bfe, beats_of, tbl_cfg,
+                       tbl_cmd)
 
 LANES = 12
 OUTPUT = Path(__file__).resolve().parent.parent / "tests" / "cases"
@@ -406,6 +407,14 @@
         cases.read(ADDR_TBL_CMD)
         cases.write(ADDR_LANE_DIS, value)
         cases.read(ADDR_LANE_DIS)
+
+    # LOCAL_DIS in bit 31, bits LANES to 30 read as zero
+    for value in (LOCAL_DIS, 0x7FFFFFFF & ~((1 << LANES) - 1), 1 << 30, 1 << LANES,
+                  LOCAL_DIS | 0x5A5, 0xFFFFFFFF & ~((1 << LANES) - 1), (1 << LANES) - 1):
+        cases.write(ADDR_LANE_DIS, value)
+        cases.read(ADDR_LANE_DIS)
+    cases.write(ADDR_LANE_DIS + 2, LOCAL_DIS | 0x0F0)
+    cases.read(ADDR_LANE_DIS + 1)
     cases.write(ADDR_LANE_DIS, 0)
     for table in range(16):
         cases.write(ADDR_TBL_CFG + 4 * table, cases.rng.getrandbits(32))
@@ -429,6 +438,15 @@
         cases.beat(1 << (local - 1), True, True, 1, 1)
     cases.drain()
 
+    # local positions against LOCAL_DIS and the bits beside it
+    for value in (LOCAL_DIS, 1 << 30, 1 << LANES, LOCAL_DIS | 1, 0):
+        cases.write(ADDR_LANE_DIS, value)
+        cases.configure(7, 7, 4096)
+        cases.packet(top | 1, 7, 7)
+        cases.configure(1, 1, 64)
+        cases.beat(WORD_MASK, True, True, 1, 1)
+    cases.drain()
+
     # a local-position write in the middle of a packet
     cases.configure(7, 7, 4096)
     cases.drain()
@@ -524,9 +542,119 @@
     return cases
 
 
+def local_disable():
+    cases = Cases("local_disable", 6)
+    owner = hashed_owner(6)
+    every_lane = (1 << (LANES + 1)) - 1
+    all_lanes = (1 << LANES) - 1
+    cases.read(ADDR_LANE_DIS)
+    cases.configure(3, 3, LANES + 1)
+    cases.configure(4, 4, 512)
+    cases.configure(6, 6, 1)
+    cases.configure(7, 7, 4096)
+    cases.load_table(3, 1, lambda table, bit: bit if bit < LANES else
+                     None if bit == LANES else owner(table, bit))
+    cases.load_table(4, 2, owner)
+    cases.load_table(6, 8, owner)
+    cases.load_table(7, 16, owner)
+    cases.read(ADDR_LANE_DIS)
+
+    # the local bit of table 3 is bit LANES, which no lane owns
+    packets = [(every_lane | cases.sparse(256, 20), 3, 3, 0),
+               (every_lane, 3, 3, 0),
+               (cases.rng.getrandbits(512) | 1 << 511, 4, 4, 0),
+               (cases.sparse(2048, 60) | 1, 6, 6, 2),
+               (cases.sparse(4096, 40) | 1 << 4095 | 1, 7, 7, 0),
+               (cases.rng.getrandbits(256) & ~(1 << LANES), 3, 3, 1),
+               (cases.sparse(512, 12) | 1 << 511, 4, 4, 0),
+               (cases.rng.getrandbits(256) | 1 << LANES, 3, 4, 0)]
+
+    def traffic():
+        out = []
+        for bitstring, code, table, gap in packets:
+            out += cases.packet(bitstring, code, table, gap=gap)
+        return out
+
+    def same_but_local(out, want):
+        assert len(out) == len(want) and not any(beat.local for beat in out)
+        for got, expected in zip(out, want):
+            assert (got.lanes, got.resid, got.first, got.last, got.copy, got.err) == \
+                (expected.lanes, expected.resid, expected.first, expected.last, expected.copy,
+                 expected.err)
+
+    # each lane pattern without and with LOCAL_DIS, read back, then the same traffic
+    for lanes in (0, all_lanes, 1, 0x2A5, 0x7FFFF000, cases.rng.getrandbits(31)):
+        cases.write(ADDR_LANE_DIS, lanes)
+        cases.read(ADDR_LANE_DIS)
+        want = traffic()
+        assert any(beat.local for beat in want)
+        cases.write(ADDR_LANE_DIS, LOCAL_DIS | lanes)
+        cases.read(ADDR_LANE_DIS)
+        same_but_local(traffic(), want)
+    cases.drain()
+
+    # every lane disabled, the local bit in the residual
+    cases.write(ADDR_LANE_DIS, 0xFFFFFFFF)
+    cases.read(ADDR_LANE_DIS)
+    out = cases.packet(every_lane, 3, 3)
+    assert out[0].copy == 0 and not out[0].local and out[0].resid == 1 << LANES
+    cases.write(ADDR_LANE_DIS, all_lanes)
+    out = cases.packet(every_lane, 3, 3)
+    assert out[0].copy == 0 and out[0].local and out[0].resid == 1 << LANES
+    cases.drain()
+
+    # packets in error, without and with LOCAL_DIS
+    local = 1 << 4095 | 1 << 255 | every_lane
+    for value in (0, LOCAL_DIS, LOCAL_DIS | all_lanes):
+        cases.write(ADDR_LANE_DIS, value)
+        beats = cases.model.packet_beats(local, 7, 7)
+        for index, beat in enumerate(beats[:4]):
+            beat["last"] = index == 3
+            cases.beat(**beat)
+        for index, beat in enumerate(beats[:3]):
+            beat["first"] = index != 1
+            beat["last"] = False
+            cases.beat(**beat)
+        beats = cases.model.packet_beats(1 << 511 | every_lane, 4, 4)
+        beats[1]["last"] = False
+        for beat in beats + beats[:1] + beats[:1]:
+            cases.beat(**beat)
+        cases.beat(every_lane, False, True, 4, 4)
+        cases.packet(every_lane | 1 << 511, 4, 6)
+        cases.packet(every_lane, 3, 6)
+        cases.beat(local >> 3840, True, True, 7, 7)
+        for index in range(16):
+            cases.beat(1 << 255 if index == 0 else every_lane, index == 0, index == 15, 9, 7)
+        cases.packet(local, 7, 7)
+    cases.drain()
+    cases.counters()
+
+    # a write in the middle of a packet, and the next packet after its acknowledge
+    for old, new in ((0, LOCAL_DIS), (LOCAL_DIS, 0), (all_lanes, LOCAL_DIS),
+                     (LOCAL_DIS | 0x0F0, 0x30F), (0x7FFFF000, LOCAL_DIS | 0x7FFFF000)):
+        for code in (6, 7):
+            cases.write(ADDR_LANE_DIS, old)
+            bits = BITSTRING_BITS[code]
+            beats = cases.model.packet_beats(cases.sparse(bits, 40) | 1 | 1 << (bits - 1), code, code)
+            cases.beat(**beats[0])
+            cases.write(ADDR_LANE_DIS, new, background=True)
+            for beat in beats[1:]:
+                cases.beat(gap=12 if code == 6 else 6, **beat)
+            cases.drain()
+            cases.packet(every_lane, 3, 3)
+            cases.packet(cases.sparse(bits, 40) | 1 | 1 << (bits - 1), code, code)
+            cases.drain()
+            cases.read(ADDR_LANE_DIS)
+    cases.write(ADDR_LANE_DIS, 0)
+    traffic()
+    cases.drain()
+    cases.counters()
+    return cases
+
+
 def main():
     total = 0
-    for build in (lengths, framing, rewrite, regs, lane_disable):
+    for build in (lengths, framing, rewrite, regs, lane_disable, local_disable):
         cases = build()
         count = cases.save()
         size = (OUTPUT / f"{cases.name}.hex").stat().st_size
diff -ruN a/model/test_bfe_model.py b/model/test_bfe_model.py
--- a/model/test_bfe_model.py
+++ b/model/test_bfe_model.py
@@ -4,7 +4,8 @@
 
 from bfe_model import (ADDR_DROP_CNT, ADDR_FRAME_ERR_CNT, ADDR_ID, ADDR_LANE_DIS,
                        ADDR_LEN_ERR_CNT, ADDR_RDBK, ADDR_STAGE, ADDR_TBL_CFG, ADDR_TBL_CMD,
-                       BEATS, BITSTRING_BITS, WORD_MASK, Bfe, UndefinedWord, tbl_cfg, tbl_cmd)
+                       BEATS, BITSTRING_BITS, LOCAL_DIS, WORD_MASK, Bfe, UndefinedWord, tbl_cfg,
+                       tbl_cmd)
 
 LANES = 10
 
@@ -264,7 +265,7 @@
 
 def test_registers():
     bfe = Bfe(lanes=LANES)
-    assert bfe.read(ADDR_ID) == 0xBFE0010A
+    assert bfe.read(ADDR_ID) == 0xBFE0020A
     for addr in (0x0004, 0x0120, 0x0204, 0x031C + 4, 0x0444, 0x050C, 0xFFFC):
         bfe.write(addr, 0xFFFFFFFF)
         assert bfe.read(addr) == 0
@@ -349,8 +350,10 @@
     bfe = Bfe(lanes=LANES)
     assert bfe.read(ADDR_LANE_DIS) == 0
     bfe.write(ADDR_LANE_DIS, 0xFFFFFFFF)
-    assert bfe.read(ADDR_LANE_DIS) == (1 << LANES) - 1
+    assert bfe.read(ADDR_LANE_DIS) == LOCAL_DIS | (1 << LANES) - 1
     bfe.write(ADDR_LANE_DIS + 2, 0xFFFFFC00)
+    assert bfe.read(ADDR_LANE_DIS) == LOCAL_DIS
+    bfe.write(ADDR_LANE_DIS, 0x7FFFFC00)
     assert bfe.read(ADDR_LANE_DIS) == 0
     bfe.write(ADDR_LANE_DIS, 0x155)
     for addr in (0x0444, ADDR_TBL_CFG + 60, 0x8440):
@@ -363,9 +366,11 @@
 
 def test_lane_disable_of_twelve_lanes():
     bfe = Bfe(lanes=12)
-    assert bfe.read(ADDR_ID) == 0xBFE0010C
+    assert bfe.read(ADDR_ID) == 0xBFE0020C
     bfe.write(ADDR_LANE_DIS, 0xFFFFFFFF)
-    assert bfe.read(ADDR_LANE_DIS) == 0xFFF
+    assert bfe.read(ADDR_LANE_DIS) == 0x80000FFF
+    bfe.write(ADDR_LANE_DIS, 0x7FFFF000)
+    assert bfe.read(ADDR_LANE_DIS) == 0
 
 
 def test_lane_disable_sampled_on_first_beat():
@@ -389,3 +394,133 @@
     assert bfe.read(ADDR_LANE_DIS) == 0
     bfe.configure(3, 3)
     assert bfe.send_packet(every_lane(), 3, 3)[-1].copy == 0x3FF
+
+
+def local_packets(position, *models):
+    """Packets of every code with the bit at the local position set, on tables 1 to 7."""
+    result = []
+    for code in sorted(BEATS):
+        bits = BITSTRING_BITS[code]
+        for model in models:
+            model.configure(code, code, min(position, bits))
+        bitstring = random.Random(position ^ code).getrandbits(bits) | every_lane()
+        result.append((bitstring | 1 << (min(position, bits) - 1), code))
+    return result
+
+
+def test_revision_2_id():
+    for lanes in range(8, 15):
+        assert Bfe(lanes=lanes).read(ADDR_ID) == 0xBFE00200 | lanes
+
+
+def test_local_disable_register():
+    bfe = Bfe(lanes=LANES)
+    assert bfe.read(ADDR_LANE_DIS) == 0
+    bfe.write(ADDR_LANE_DIS, LOCAL_DIS)
+    assert bfe.read(ADDR_LANE_DIS) == LOCAL_DIS
+    bfe.write(ADDR_LANE_DIS, 0x40000000 | 1 << LANES)
+    assert bfe.read(ADDR_LANE_DIS) == 0
+    bfe.write(ADDR_LANE_DIS + 1, LOCAL_DIS | 0x2A5)
+    assert bfe.read(ADDR_LANE_DIS + 3) == LOCAL_DIS | 0x2A5
+    bfe.write(ADDR_LANE_DIS, 0x155)
+    assert bfe.read(ADDR_LANE_DIS) == 0x155
+    bfe.write(ADDR_LANE_DIS, LOCAL_DIS | 0x155)
+    for addr in (0x0444, ADDR_TBL_CFG + 60, 0x8440):
+        bfe.write(addr, 0)
+        assert bfe.read(addr) == 0
+    assert bfe.read(ADDR_LANE_DIS) == LOCAL_DIS | 0x155
+    bfe.reg_reset()
+    assert bfe.read(ADDR_LANE_DIS) == LOCAL_DIS | 0x155
+    bfe.core_reset()
+    assert bfe.read(ADDR_LANE_DIS) == 0
+
+
+@pytest.mark.parametrize("position", [1, 64, 256, 257, 1024, 4096])
+def test_local_disable_clears_local_only(position):
+    reference = loaded()
+    bfe = loaded()
+    for lane_dis in (0, 0x155, (1 << LANES) - 1):
+        reference.write(ADDR_LANE_DIS, lane_dis)
+        bfe.write(ADDR_LANE_DIS, LOCAL_DIS | lane_dis)
+        for bitstring, code in local_packets(position, reference, bfe):
+            want = reference.send_packet(bitstring, code, code)
+            out = bfe.send_packet(bitstring, code, code)
+            assert want[-1].local and not out[-1].local
+            for got, expected in zip(out, want):
+                assert got.lanes == expected.lanes and got.resid == expected.resid
+                assert (got.first, got.last, got.copy, got.err) == \
+                    (expected.first, expected.last, expected.copy, expected.err)
+    assert bfe.read(ADDR_LEN_ERR_CNT) == reference.read(ADDR_LEN_ERR_CNT) == 0
+
+
+def test_local_disable_with_every_lane_disabled():
+    bfe = loaded()
+    bit = LANES
+    bfe.configure(3, 3, bit + 1)
+    bfe.write(ADDR_LANE_DIS, 0xFFFFFFFF)
+    out = bfe.send_packet(every_lane(), 3, 3)
+    assert out[0].copy == 0 and not out[0].local and not out[0].err
+    assert out[0].resid == 1 << bit
+    assert out[0].lanes == [1 << lane for lane in range(LANES)]
+    bfe.write(ADDR_LANE_DIS, (1 << LANES) - 1)
+    out = bfe.send_packet(every_lane(), 3, 3)
+    assert out[0].copy == 0 and out[0].local and out[0].resid == 1 << bit
+
+
+def test_local_disable_keeps_error():
+    reference = loaded()
+    bfe = loaded()
+    bfe.write(ADDR_LANE_DIS, LOCAL_DIS)
+    for model in (reference, bfe):
+        model.configure(7, 7, 4096)
+    data = (1 << 255) | every_lane()
+    runs = [[(data, index == 0, index == 3, 7, 7) for index in range(4)],
+            [(data, True, False, 7, 7), (data, True, False, 7, 7)],
+            [(data, True, True, 3, 7)],
+            [(data, True, False, 0, 7)] + [(data, False, index == 15, 0, 7) for index in range(1, 16)]]
+    for beats in runs:
+        want = [reference.beat(*beat) for beat in beats]
+        out = [bfe.beat(*beat) for beat in beats]
+        assert want[-1].err and out[-1].err and not out[-1].local and out[-1].copy == 0
+        assert [(beat.lanes, beat.resid, beat.last) for beat in out] == \
+            [(beat.lanes, beat.resid, beat.last) for beat in want]
+    assert bfe.read(ADDR_FRAME_ERR_CNT) == reference.read(ADDR_FRAME_ERR_CNT)
+    assert bfe.read(ADDR_LEN_ERR_CNT) == reference.read(ADDR_LEN_ERR_CNT)
+
+
+def test_local_disable_sampled_on_first_beat():
+    bfe = loaded()
+    bfe.configure(7, 7, 1)
+    bitstring = every_lane() | every_lane() << (256 * 15)
+    for old, new in ((0, LOCAL_DIS), (LOCAL_DIS, 0), (0x0F0, LOCAL_DIS | 0x0F0)):
+        bfe.write(ADDR_LANE_DIS, old)
+        beats = bfe.packet_beats(bitstring, 7, 7)
+        out = [bfe.beat(**beats[0])]
+        bfe.write(ADDR_LANE_DIS, new)
+        out += [bfe.beat(**beat) for beat in beats[1:]]
+        assert out[-1].local == (not old & LOCAL_DIS)
+        assert out[-1].copy == (1 << LANES) - 1 & ~old
+        out = bfe.send_packet(bitstring, 7, 7)
+        assert out[-1].local == (not new & LOCAL_DIS)
+
+
+def test_core_reset_clears_local_disable():
+    bfe = loaded()
+    bfe.write(ADDR_LANE_DIS, LOCAL_DIS | 0x3FF)
+    bfe.beat(every_lane(), True, False, 6, 6)
+    bfe.core_reset()
+    assert bfe.read(ADDR_LANE_DIS) == 0
+    out = bfe.send_packet(1, 3, 3)
+    assert out[-1].err and not out[-1].local
+    bfe.configure(3, 3, 1)
+    out = bfe.send_packet(every_lane(), 3, 3)
+    assert out[-1].local and out[-1].copy == 0x3FF
+
+
+def test_register_reset_keeps_local_disable():
+    bfe = loaded()
+    bfe.configure(3, 3, 1)
+    bfe.write(ADDR_LANE_DIS, LOCAL_DIS)
+    bfe.reg_reset()
+    assert bfe.read(ADDR_LANE_DIS) == LOCAL_DIS
+    assert not bfe.send_packet(every_lane(), 3, 3)[-1].local
diff -ruN a/rtl/bfe12_1200.sv b/rtl/bfe12_1200.sv
--- a/rtl/bfe12_1200.sv
+++ b/rtl/bfe12_1200.sv
@@ -74,7 +74,9 @@
   logic [255:0]            e1_data;
   logic [12:0]             packet_local;
   logic [LANES-1:0]        lane_disable;
+  logic                    local_disable;
   logic [LANES-1:0]        packet_disable;
+  logic                    packet_local_disable;
   logic [LANES-1:0]        e5_disable;
   logic                    e1_drop;
   logic                    e1_frame_error;
@@ -155,6 +157,7 @@
     .table_length    (table_length),
     .table_local     (table_local),
     .lane_disable    (lane_disable),
+    .local_disable   (local_disable),
     .e1_drop         (e1_drop),
     .e1_frame_error  (e1_frame_error),
     .e1_length_error (e1_length_error)
@@ -184,6 +187,7 @@
     .table_length    (table_length),
     .table_local     (table_local),
     .lane_disable    (lane_disable),
+    .local_disable   (local_disable),
     .e1_valid        (e1_valid),
     .e1_write        (e1_write),
     .e1_read         (e1_read),
@@ -195,6 +199,7 @@
     .e1_data         (e1_data),
     .packet_local    (packet_local),
     .packet_disable  (packet_disable),
+    .packet_local_disable (packet_local_disable),
     .e1_drop         (e1_drop),
     .e1_frame_error  (e1_frame_error),
     .e1_length_error (e1_length_error)
@@ -257,6 +262,7 @@
     .e1_data      (e1_data),
     .packet_local (packet_local),
     .packet_disable (packet_disable),
+    .packet_local_disable (packet_local_disable),
     .e4_chunk     (pair_chunk[CENTRE_PAIR]),
     .left_union   (union_out[LEFT - 1]),
     .right_union  (union_out[LEFT]),
diff -ruN a/rtl/bfe_core_cfg.sv b/rtl/bfe_core_cfg.sv
--- a/rtl/bfe_core_cfg.sv
+++ b/rtl/bfe_core_cfg.sv
@@ -24,6 +24,7 @@
   output logic [15:0][2:0]  table_length,
   output logic [15:0][12:0] table_local,
   output logic [LANES-1:0]  lane_disable,
+  output logic              local_disable,
 
   input  logic              e1_drop,
   input  logic              e1_frame_error,
@@ -191,10 +192,13 @@
   );
 
   always_ff @(posedge lane_disable_clk) begin
-    if (reset)
+    if (reset) begin
       lane_disable <= '0;
-    else
+      local_disable <= 1'b0;
+    end else begin
       lane_disable <= channel_wdata[LANES-1:0];
+      local_disable <= channel_wdata[31];
+    end
   end
 
   // error counters
@@ -243,7 +247,7 @@
     else if (is_counter)
       read_data = {16'd0, counter_data};
     else if (is_lane_disable)
-      read_data = 32'(lane_disable);
+      read_data = {local_disable, 31'(lane_disable)};
   end
 
   bfe_clock_gate u_response_gate (
diff -ruN a/rtl/bfe_ingress.sv b/rtl/bfe_ingress.sv
--- a/rtl/bfe_ingress.sv
+++ b/rtl/bfe_ingress.sv
@@ -23,6 +23,7 @@
   input  logic [15:0][2:0]  table_length,
   input  logic [15:0][12:0] table_local,
   input  logic [LANES-1:0]  lane_disable,
+  input  logic              local_disable,
 
   output logic              e1_valid,
   output logic              e1_write,
@@ -35,6 +36,7 @@
   output logic [255:0]      e1_data,
   output logic [12:0]       packet_local,
   output logic [LANES-1:0]  packet_disable,
+  output logic              packet_local_disable,
 
   output logic              e1_drop,
   output logic              e1_frame_error,
@@ -144,6 +146,7 @@
 
   always_ff @(posedge disable_clk) begin
     packet_disable <= lane_disable;
+    packet_local_disable <= local_disable;
   end
 
   // e1 control bits
diff -ruN a/rtl/bfe_regs.sv b/rtl/bfe_regs.sv
--- a/rtl/bfe_regs.sv
+++ b/rtl/bfe_regs.sv
@@ -22,7 +22,7 @@
   output logic [255:0] stage
 );
 
-  localparam logic [7:0] REVISION = 8'd1;
+  localparam logic [7:0] REVISION = 8'd2;
 
   typedef enum logic [1:0] {
     IDLE,
diff -ruN a/rtl/bfe_resid.sv b/rtl/bfe_resid.sv
--- a/rtl/bfe_resid.sv
+++ b/rtl/bfe_resid.sv
@@ -16,6 +16,7 @@
   input  logic [255:0] e1_data,
   input  logic [12:0]  packet_local,
   input  logic [LANES-1:0] packet_disable,
+  input  logic         packet_local_disable,
 
   input  logic [255:0] e4_chunk,
   input  logic [255:0] left_union,
@@ -48,7 +49,8 @@
 
   // local position, bitstring bit p-1
   assign local_index = packet_local - 13'd1;
-  assign local_bit = packet_local != 13'd0 && local_index[12:8] == {1'b0, e1_chunk} && e1_data[local_index[7:0]];
+  assign local_bit = !packet_local_disable && packet_local != 13'd0 && local_index[12:8] == {1'b0, e1_chunk}
+    && e1_data[local_index[7:0]];
 
   assign control[1] = {e1_read, e1_write || e1_read, e1_valid};
   assign beat[1] = {local_bit, e1_error, e1_last, e1_first};
diff -ruN a/tb/bfe_tb.sv b/tb/bfe_tb.sv
--- a/tb/bfe_tb.sv
+++ b/tb/bfe_tb.sv
@@ -7,7 +7,7 @@
   localparam int TABLES = 16;
   localparam int CHUNKS = 16;
   localparam int LATENCY = 6;
-  localparam int RECORDS = 4096;
+  localparam int RECORDS = 8192;
   localparam int COUNTER_MAX = 'hFFFF;
 
   localparam logic [15:0] ADDR_ID = 16'h0000;
@@ -19,10 +19,11 @@
   localparam logic [15:0] ADDR_DROP_CNT = 16'h0500;
   localparam logic [15:0] ADDR_FRAME_ERR_CNT = 16'h0504;
   localparam logic [15:0] ADDR_LEN_ERR_CNT = 16'h0508;
-  localparam logic [31:0] ID_VALUE = 32'hBFE0_0100 | LANES;
+  localparam logic [31:0] ID_VALUE = 32'hBFE0_0200 | LANES;
   localparam logic [31:0] TBL_CMD_MASK = 32'h0001_0FFF;
   localparam logic [31:0] TBL_CFG_MASK = 32'h1FFF_0007;
   localparam logic [31:0] READ_BIT = 32'h0001_0000;
+  localparam logic [31:0] LOCAL_DIS = 32'h8000_0000;
 
   localparam int DROP = 0;
   localparam int FRAME = 1;
@@ -55,7 +56,7 @@
     logic last;
     logic [2:0][LANES+1:0] flags;
     logic [1:0] options;
-    logic [3:0][LANES-1:0] lane_off;
+    logic [3:0][LANES:0] lane_off;
     logic [2:0] lane_off_options;
     logic [3:0] table_used;
     longint taken;
@@ -161,12 +162,12 @@
   int high_history [16][3];
   int window_low [3];
   int window_high [3];
-  logic [LANES-1:0] lane_off_value [4];
+  logic [LANES:0] lane_off_value [4];
   int lane_off_count;
-  logic [LANES-1:0] lane_off_prior_value [4];
+  logic [LANES:0] lane_off_prior_value [4];
   int lane_off_prior_count;
   bit lane_off_writing;
-  logic [LANES-1:0] lane_off_write_value;
+  logic [LANES:0] lane_off_write_value;
   logic [31:0] tbl_cmd_value;
   logic [31:0] tbl_cmd_other;
   bit tbl_cmd_unsure;
@@ -184,7 +185,7 @@
   logic [31:0] packet_cfg [3];
   int packet_cfg_count;
   logic [LANES-1:0] packet_copy;
-  logic [LANES-1:0] packet_lane_off [4];
+  logic [LANES:0] packet_lane_off [4];
   int packet_lane_off_count;
   longint packet_open_cycle;
   bit packet_local [3];
@@ -484,14 +485,23 @@
     return 1'b0;
   endfunction
 
-  // LANE_DIS values that may stand, kept as the TBL_CFG values are
+  // values of 0x0440 that may stand, kept as the TBL_CFG values are, with
+  // LOCAL_DIS in bit LANES above the lane disable
 
-  task automatic lane_off_settle(input logic [LANES-1:0] value);
+  function automatic logic [LANES:0] lane_off_of(input logic [31:0] value);
+    return {value[31], value[LANES-1:0]};
+  endfunction
+
+  function automatic logic [31:0] lane_dis_word(input logic [LANES:0] value);
+    return {value[LANES], 31'(value[LANES-1:0])};
+  endfunction
+
+  task automatic lane_off_settle(input logic [LANES:0] value);
     lane_off_value[0] = value;
     lane_off_count = 1;
   endtask
 
-  task automatic lane_off_add(input logic [LANES-1:0] value);
+  task automatic lane_off_add(input logic [LANES:0] value);
     for (int option = 0; option < lane_off_count; option++)
       if (lane_off_value[option] === value)
         return;
@@ -503,7 +513,7 @@
     end
   endtask
 
-  function automatic bit lane_off_holds(input logic [LANES-1:0] value, input bit prior = 1'b0);
+  function automatic bit lane_off_holds(input logic [LANES:0] value, input bit prior = 1'b0);
     if (prior) begin
       for (int option = 0; option < lane_off_prior_count; option++)
         if (lane_off_prior_value[option] === value)
@@ -628,7 +638,7 @@
   endtask
 
   // once a core reset has acted the pipeline, the open packet, TBL_CMD, TBL_CFG,
-  // LANE_DIS and the counters are cleared, and an access in progress completes afterwards
+  // LANE_DIS with LOCAL_DIS and the counters are cleared, and an access in progress completes afterwards
   task automatic score_core_reset();
     expected.delete();
     packet_open = 1'b0;
@@ -685,8 +695,9 @@
     return core_armed && core_reset_n && core_high >= 8;
   endfunction
 
-  function automatic logic [LANES+1:0] lane_flags(input logic [LANES+1:0] flags, input logic [LANES-1:0] lane_off);
-    return {flags[LANES+1:2] & ~lane_off, flags[1:0]};
+  // copy, local and error flags of a packet as it took 0x0440
+  function automatic logic [LANES+1:0] lane_flags(input logic [LANES+1:0] flags, input logic [LANES:0] lane_off);
+    return {flags[LANES+1:2] & ~lane_off[LANES-1:0], flags[1] && !lane_off[LANES], flags[0]};
   endfunction
 
   task automatic check_egress_beat();
@@ -722,7 +733,7 @@
       if (want.options > 1)
         note = {note, " or another TBL_CFG value's outcome"};
       if (want.lane_off_options > 1)
-        note = {note, " or another LANE_DIS value's outcome"};
+        note = {note, " or another LANE_DIS or LOCAL_DIS value's outcome"};
       fail($sformatf("beat of a packet on table %0d: copy %h local %b err %b, expected copy %h local %b err %b%s",
                      want.table_used, eg_copy, eg_local, eg_err, want.flags[0][LANES+1:2], want.flags[0][1],
                      want.flags[0][0], note));
@@ -963,7 +974,7 @@
     end
     if (write && addr == ADDR_LANE_DIS) begin
       lane_off_writing = 1'b1;
-      lane_off_write_value = data[LANES-1:0];
+      lane_off_write_value = lane_off_of(data);
       lane_off_add(lane_off_write_value);
     end
   endtask
@@ -1026,7 +1037,7 @@
     end
     if (write && addr == ADDR_LANE_DIS) begin
       lane_off_writing = 1'b0;
-      lane_off_settle(data[LANES-1:0]);
+      lane_off_settle(lane_off_of(data));
       if (core_reset_during)
         lane_off_add('0);
     end
@@ -1077,14 +1088,14 @@
         fail($sformatf("TBL_CFG%0d reads %h, expected %h", index, value, cfg_value[index][0]));
       cfg_settle(index, value);
     end else if (addr == ADDR_LANE_DIS) begin
-      if (value[31:LANES] !== '0)
-        fail($sformatf("LANE_DIS reads %h, with bits at or above LANES", value));
-      if (core_reset_during && !lane_off_holds(value[LANES-1:0]) && lane_off_holds(value[LANES-1:0], 1'b1))
+      if (value[30:LANES] !== '0)
+        fail($sformatf("LANE_DIS reads %h, with bits LANES to 30 set", value));
+      if (core_reset_during && !lane_off_holds(lane_off_of(value)) && lane_off_holds(lane_off_of(value), 1'b1))
         return;
-      if (!lane_off_holds(value[LANES-1:0]))
+      if (!lane_off_holds(lane_off_of(value)))
         fail($sformatf("LANE_DIS reads %h, expected %h (%0d values may stand)", value,
-                       lane_off_value[0], lane_off_count));
-      lane_off_settle(value[LANES-1:0]);
+                       lane_dis_word(lane_off_value[0]), lane_off_count));
+      lane_off_settle(lane_off_of(value));
     end else if (counter_of(addr) >= 0) begin
       index = counter_of(addr);
       if (!core_reset_during && (int'(value) > count_high[index] || int'(value) < window_low[index]))
@@ -2215,6 +2226,11 @@
     join
     reconfigure_traffic_tables();
 
+    // LOCAL_DIS set before a reset, then a read of 0x0440 or a packet first after it
+    for (int shift = 0; shift < 12; shift++)
+      local_core_reset(3, 5, 1 + random_below(1024), shift, shift % 2 == 0);
+    reconfigure_traffic_tables();
+
     // traffic through a reset under backpressure
     ready_mode = READY_RANDOM;
     ready_percent = 60;
@@ -2365,6 +2381,10 @@
     join
     ready_mode = READY_HIGH;
     drain();
+
+    // LOCAL_DIS kept, with a read of 0x0440 first after the reset
+    for (int shift = 0; shift < 8; shift++)
+      local_reg_reset(3, 5, 1 + random_below(1024), shift);
     check_counters();
   endtask
 
@@ -2709,6 +2729,332 @@
     check_counters();
   endtask
 
+  // LOCAL_DIS against packets that carry their local bit, both resets and
+  // accesses right after them
+
+  int held_writes;
+  int held_rounds;
+
+  // tables 8, 9 and 12 have the local bit in a lane, in the first beat of a
+  // packet or in its last, and table 11 has it in the residual
+  task automatic local_tables();
+    lane_tables();
+    configure(11, 3, LANES + 1);
+    configure(12, 7, 1);
+    for (int lane = 0; lane < LANES; lane++) begin
+      table_write(lane, 11, 0, lane_share(lane, 0));
+      for (int chunk = 0; chunk < 16; chunk++)
+        table_write(lane, 12, chunk, lane_share(lane, chunk));
+    end
+    traffic_tables.push_back(11);
+    traffic_codes.push_back(3);
+    traffic_tables.push_back(12);
+    traffic_codes.push_back(7);
+  endtask
+
+  function automatic int local_code(input int table_index);
+    case (table_index)
+      9: return 5;
+      12: return 7;
+      default: return 3;
+    endcase
+  endfunction
+
+  function automatic int local_position(input int table_index);
+    case (table_index)
+      9: return 1024;
+      11: return LANES + 1;
+      default: return 1;
+    endcase
+  endfunction
+
+  // offers beats from to to of a packet, with the bit at the local position set
+  task automatic local_packet(input int table_index, input int code, input int position,
+                              input int from = 0, input int to = 16);
+    int beats;
+    word_t data;
+    beats = beats_of(code);
+    for (int index = from; index < beats && index < to; index++) begin
+      data = random_sparse_word(3);
+      if (position > 0 && (position - 1) / WIDTH == beats - 1 - index)
+        data[(position - 1) % WIDTH] = 1'b1;
+      offer(data, index == 0, index == beats - 1, index == 0 ? 4'(code) : 4'(random64()),
+            index == 0 ? 4'(table_index) : 4'(random64()));
+    end
+  endtask
+
+  task automatic local_send(input int table_index, input int from = 0, input int to = 16);
+    local_packet(table_index, local_code(table_index), local_position(table_index), from, to);
+  endtask
+
+  // the first beat of a packet is taken in each core cycle from before cfg_req
+  // of a write that sets or clears LOCAL_DIS to after its cfg_ack
+  task automatic local_sweep(input int table_index, input bit set);
+    int ahead;
+    int open;
+    int behind;
+    logic [31:0] old_value;
+    logic [31:0] new_value;
+
+    ahead = 0;
+    open = 0;
+    behind = 0;
+    for (int offset = 0; behind < 12 && offset < 240; offset++) begin
+      old_value = (lane_pattern() & ~LOCAL_DIS) | (set ? 32'h0 : LOCAL_DIS);
+      new_value = ((offset % 2 ? old_value : ~old_value) & ~LOCAL_DIS) | (set ? LOCAL_DIS : 32'h0);
+      write_reg(ADDR_LANE_DIS, old_value);
+      fork
+        begin
+          wait_core(16);
+          write_reg(ADDR_LANE_DIS, new_value);
+        end
+        begin
+          wait_core(offset);
+          local_send(table_index);
+        end
+      join
+      @(negedge core_clk);
+      if (packet_open_cycle <= request_cycle)
+        ahead++;
+      else if (packet_open_cycle > ack_cycle)
+        behind++;
+      else
+        open++;
+      local_send(table_index);
+    end
+    drain();
+    $display("local sweep on table %0d, LOCAL_DIS %s: %0d first beats before cfg_req, %0d between, %0d after cfg_ack",
+             table_index, set ? "set" : "cleared", ahead, open, behind);
+    if (ahead == 0 || open == 0 || behind == 0)
+      fail("bench: the LOCAL_DIS sweep missed a part of the write");
+  endtask
+
+  // a packet opens before a write that flips LOCAL_DIS and ends after its
+  // acknowledge, two more open behind it, and eg_ready falls at each place
+  // around its last beat
+  task automatic local_adjacent(input int table_index, input int stall_at, input int stall_length);
+    logic [31:0] old_value;
+    old_value = lane_pattern();
+    write_reg(ADDR_LANE_DIS, old_value);
+    ready_mode = READY_MANUAL;
+    ready_manual = 1'b1;
+    local_send(table_index, 0, 1);
+    write_reg(ADDR_LANE_DIS, old_value ^ LOCAL_DIS ^ (32'(random64()) & ~LOCAL_DIS));
+    fork
+      begin
+        local_send(table_index, 1);
+        local_send(8);
+        local_send(11);
+      end
+      begin
+        wait_core(stall_at);
+        ready_manual = 1'b0;
+        wait_core(stall_length);
+        ready_manual = 1'b1;
+      end
+    join
+    drain();
+    ready_mode = READY_HIGH;
+  endtask
+
+  // whole packets are taken before cfg_req and wait behind eg_ready low while
+  // the write completes, then a packet taken after cfg_ack follows them
+  task automatic local_held(input int table_index, input int count, input bit set);
+    logic [31:0] lanes;
+    longint release_cycle;
+    lanes = lane_pattern() & ~LOCAL_DIS;
+    write_reg(ADDR_LANE_DIS, lanes | (set ? 32'h0 : LOCAL_DIS));
+    ready_mode = READY_MANUAL;
+    ready_manual = 1'b0;
+    release_cycle = -1;
+    fork
+      begin
+        repeat (count)
+          local_send(table_index);
+        write_reg(ADDR_LANE_DIS, ~lanes & ~LOCAL_DIS | (set ? LOCAL_DIS : 32'h0));
+      end
+      begin
+        wait_core(400);
+        ready_manual = 1'b1;
+        release_cycle = cycle;
+      end
+    join
+    held_rounds++;
+    if (ack_cycle < release_cycle)
+      held_writes++;
+    local_send(table_index);
+    drain();
+    ready_mode = READY_HIGH;
+  endtask
+
+  // LOCAL_DIS set, then a core reset against which the request rises in a
+  // different core cycle, with a read of 0x0440 or the table's TBL_CFG write
+  // first after it and a packet offered from the first cycle after it
+  task automatic local_core_reset(input int table_index, input int code, input int position,
+                                  input int shift, input bit read_first);
+    logic [31:0] value;
+    configure(table_index, code, position);
+    write_reg(ADDR_LANE_DIS, LOCAL_DIS | lane_pattern());
+    local_packet(table_index, code, position);
+    wait_core(50 + random_below(200));
+    @(negedge reg_clk);
+    wait_core(shift);
+    fork
+      core_reset_pulse(4 + shift / 11, 0.5);
+      begin
+        @(posedge core_rst_n);
+        if (read_first)
+          read_reg(ADDR_LANE_DIS, value);
+        else
+          configure(table_index, code, position);
+      end
+      begin
+        @(posedge core_rst_n);
+        local_packet(table_index, code, position);
+      end
+    join
+    if (read_first && value !== '0)
+      fail($sformatf("0x0440 reads %h first after a core reset", value));
+    configure(table_index, code, position);
+    local_packet(table_index, code, position);
+    read_reg(ADDR_LANE_DIS, value);
+    if (value !== '0)
+      fail($sformatf("0x0440 reads %h after a core reset", value));
+    drain();
+  endtask
+
+  // LOCAL_DIS kept through a register reset, with a read of 0x0440 in the
+  // first cycle after it or a few cycles later, and packets across it
+  task automatic local_reg_reset(input int table_index, input int code, input int position,
+                                 input int shift);
+    logic [31:0] value;
+    logic [31:0] written;
+    written = (lane_pattern() & ~LOCAL_DIS) | (shift % 4 != 3 ? LOCAL_DIS : 32'h0);
+    configure(table_index, code, position);
+    write_reg(ADDR_LANE_DIS, written);
+    wait_core(random_below(100));
+    fork
+      reg_reset_pulse(4 + shift % 2, 0.1 * random_below(10));
+      begin
+        @(posedge reg_rst_n);
+        wait_reg(shift / 2);
+        read_reg(ADDR_LANE_DIS, value);
+      end
+      repeat (3)
+        local_packet(table_index, code, position);
+    join
+    if (value !== (written & (LOCAL_DIS | (32'(1) << LANES) - 1)))
+      fail($sformatf("0x0440 reads %h after a register reset, written %h", value, written));
+    local_packet(table_index, code, position);
+    drain();
+  endtask
+
+  task automatic test_local_disable();
+    logic [31:0] value;
+    logic [31:0] pattern;
+
+    held_writes = 0;
+    held_rounds = 0;
+    start_up(16, 5);
+    read_reg(ADDR_LANE_DIS, value);
+    if (value !== '0)
+      fail($sformatf("0x0440 reads %h after power-up", value));
+    run_cases("local_disable");
+    local_tables();
+
+    // LOCAL_DIS with the lane disable, and the bits between them
+    for (int round = 0; round < 16; round++) begin
+      case (round)
+        0: pattern = LOCAL_DIS;
+        1: pattern = ~LOCAL_DIS;
+        2: pattern = 32'h4000_0000;
+        3: pattern = 32'(1) << LANES;
+        4: pattern = '1;
+        default: pattern = 32'(random64());
+      endcase
+      write_reg(ADDR_LANE_DIS + 16'(round % 4), pattern);
+      read_reg(ADDR_LANE_DIS + 16'(3 - round % 4), value);
+      if (value !== (pattern & (LOCAL_DIS | (32'(1) << LANES) - 1)))
+        fail($sformatf("0x0440 reads %h, written %h", value, pattern));
+      local_send(8);
+      local_send(11);
+    end
+    drain();
+
+    // cfg_ack around the first beat, with and without backpressure
+    ready_mode = READY_HIGH;
+    local_sweep(8, 1'b1);
+    local_sweep(11, 1'b0);
+    local_sweep(12, 1'b1);
+    local_sweep(12, 1'b0);
+    ready_mode = READY_RANDOM;
+    ready_percent = 60;
+    ready_burst = 4;
+    local_sweep(9, 1'b1);
+    local_sweep(9, 1'b0);
+    ready_mode = READY_HIGH;
+
+    // packets across the write, with their last beat held by eg_ready low
+    for (int stall_at = 0; stall_at < 24; stall_at++)
+      for (int length = 1; length <= 3; length += 2) begin
+        local_adjacent(12, stall_at, length);
+        local_adjacent(9, stall_at / 2, length);
+      end
+    for (int count = 1; count <= 3; count++) begin
+      local_held(8, count, 1'b1);
+      local_held(11, count, 1'b0);
+      local_held(9, 1, count % 2);
+    end
+    $display("local held: %0d of %0d writes completed while eg_ready was low", held_writes, held_rounds);
+    if (held_writes == 0)
+      fail("bench: no 0x0440 write completed while packets were held by eg_ready");
+
+    // every lane disabled, and packets in error
+    for (int round = 0; round < 4; round++) begin
+      write_reg(ADDR_LANE_DIS, round % 2 ? '1 : LOCAL_DIS);
+      local_send(11);
+      local_send(12);
+      for (int fault = MISSING_LAST; fault <= WRONG_CODE; fault++)
+        send_packet(12, 7, fault, 0, 0);
+      local_packet(12, 5, 1);
+      local_packet(12, 3, 1);
+    end
+    drain();
+    check_counters();
+
+    // a core reset and a register reset, each alone
+    for (int shift = 0; shift < 22; shift++)
+      local_core_reset(8, 3, 1, shift, shift % 2 == 0);
+    for (int shift = 0; shift < 8; shift++)
+      local_reg_reset(11, 3, LANES + 1, shift);
+    reconfigure_traffic_tables();
+
+    // writes of 0x0440 in traffic under backpressure
+    ready_mode = READY_RANDOM;
+    ready_percent = 70;
+    ready_burst = 5;
+    traffic_stop = 1'b0;
+    fork
+      traffic(10, 10);
+      begin
+        for (int step = 0; step < 80; step++) begin
+          wait_core(random_below(200));
+          if (random_below(3) == 0)
+            read_reg(ADDR_LANE_DIS, value);
+          else
+            write_reg(ADDR_LANE_DIS, lane_pattern() ^ (random_below(2) ? LOCAL_DIS : 32'h0));
+        end
+        traffic_stop = 1'b1;
+      end
+    join
+    ready_mode = READY_HIGH;
+    drain();
+    write_reg(ADDR_LANE_DIS, '0);
+    local_send(12);
+    drain();
+    check_counters();
+  endtask
+
   task automatic run_test();
     case (test_name)
       "lengths", "framing", "regs": begin
@@ -2723,6 +3069,7 @@
       "random": test_random();
       "workload": test_workload();
       "lane_disable": test_lane_disable();
+      "local_disable": test_local_disable();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
