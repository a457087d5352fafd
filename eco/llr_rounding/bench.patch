diff --git a/tb/kahala_demap_tb.sv b/tb/kahala_demap_tb.sv
index 8fee282..e7fe61e 100644
--- a/tb/kahala_demap_tb.sv
+++ b/tb/kahala_demap_tb.sv
@@ -33,6 +33,7 @@ module kahala_demap_tb;
     localparam int MAX_BLOCKS  = 1024;
     localparam int MAX_BEATS   = 8192;
     localparam int MAX_SCRIPT  = 1024;
+    localparam int MAX_PAIRS   = 4096;
     localparam int MAX_HOLDS   = 16;
     localparam int STALL_LIMIT = 40000;
     localparam int POLL_LIMIT  = 400;
@@ -45,6 +46,8 @@ module kahala_demap_tb;
     int    seed = 1;
     bit    verbose = 1'b0;
     string folder;
+    string case_files [10] = '{"script.hex", "re_a.hex", "re_b.hex", "loads.hex", "blocks_a.hex", "blocks_b.hex",
+                               "beats_a.hex", "beats_b.hex", "pairs_a.hex", "pairs_b.hex"};
 
     // ports
     logic         clk_core = 1'b0;
@@ -128,11 +131,16 @@ module kahala_demap_tb;
     logic [143:0] beat_a_mem  [0:MAX_BEATS-1];
     logic [143:0] beat_b_mem  [0:MAX_BEATS-1];
     logic [95:0]  script_mem  [0:MAX_SCRIPT-1];
+    logic [59:0]  pair_a_mem  [0:MAX_PAIRS-1];
+    logic [59:0]  pair_b_mem  [0:MAX_PAIRS-1];
+    logic [127:0] seen_a_mem  [0:MAX_BEATS-1];
+    logic [127:0] seen_b_mem  [0:MAX_BEATS-1];
 
     int re_total [2];
     int load_total;
     int block_total [2];
     int beat_total [2];
+    int pair_total [2];
     longint watchdog_limit;
 
     // bench state
@@ -190,6 +198,7 @@ module kahala_demap_tb;
     int  block_carrier;
     int  block_index;
     int  block_offset;
+    int  pair_next [2];
 
     bit     rate_armed [2];
     int     rate_symbols [2];
@@ -284,6 +293,41 @@ module kahala_demap_tb;
         return optional_block(carrier, block_total[carrier] - 1);
     endfunction
 
+    function automatic logic [59:0] pair_word(int carrier, int index);
+        return carrier == 0 ? pair_a_mem[index] : pair_b_mem[index];
+    endfunction
+
+    function automatic logic [127:0] seen_word(int carrier, int index);
+        return carrier == 0 ? seen_a_mem[index] : seen_b_mem[index];
+    endfunction
+
+    function automatic int lane_value(logic [127:0] llr, int lane);
+        logic signed [7:0] value = llr[8*lane +: 8];
+        return int'(value);
+    endfunction
+
+    // the cases lie beside the bench's own folder, since a run starts from the project's root and a patched
+    // copy of the bench must read the vectors generated in that copy
+    function automatic string case_root();
+        string path = `__FILE__;
+        int slashes = 0;
+        for (int k = path.len() - 1; k >= 0; k--)
+            if (path[k] == "/") begin
+                slashes++;
+                if (slashes == 2)
+                    return {path.substr(0, k), "tests/cases/"};
+            end
+        return "tests/cases/";
+    endfunction
+
+    function automatic bit readable(string name);
+        int handle = $fopen(name, "r");
+        if (handle == 0)
+            return 1'b0;
+        $fclose(handle);
+        return 1'b1;
+    endfunction
+
     function automatic string describe(logic [15:0] tag, logic [127:0] llr);
         return $sformatf("tag 0x%04x (carrier %0d first %0d last %0d valid %0d cb %0d parity %0d) llr 0x%032x",
                          tag, tag[0], tag[1], tag[2], tag[7:3], tag[14:8], tag[15], llr);
@@ -293,6 +337,7 @@ module kahala_demap_tb;
     task automatic take_beat(logic [127:0] llr, logic [15:0] tag);
         int carrier = int'(tag[0]);
         int index;
+        int beat;
         logic [143:0] expected;
 
         for (int lane = 0; lane < 16; lane++)
@@ -328,7 +373,12 @@ module kahala_demap_tb;
             block_offset = 0;
         end
 
-        expected = beat_word(carrier, block_start(carrier, block_index) + block_offset);
+        beat = block_start(carrier, block_index) + block_offset;
+        check_pairs(carrier, beat, llr);
+        if (failed)
+            return;
+
+        expected = beat_word(carrier, beat);
         if (expected != {tag, llr}) begin
             $display("expected %s", describe(expected[143:128], expected[127:0]));
             $display("observed %s", describe(tag, llr));
@@ -348,6 +398,48 @@ module kahala_demap_tb;
         end
     endtask
 
+    // LLR(-x) = -LLR(x) at the demapper, for pairs of LLRs whose terms are exact negations under one scale
+    // the descrambler negates exactly, so the two lanes must be opposite where their scrambling bits agree and
+    // equal where they differ, and the pairs come sorted by their later beat
+    task automatic check_pairs(int carrier, int index, logic [127:0] llr);
+        logic [59:0] pair;
+        int first_beat;
+        int first_lane;
+        int second_beat;
+        int second_lane;
+        int first;
+        int second;
+        int expected;
+
+        if (carrier == 0)
+            seen_a_mem[index] = llr;
+        else
+            seen_b_mem[index] = llr;
+        while (pair_next[carrier] < pair_total[carrier]) begin
+            pair = pair_word(carrier, pair_next[carrier]);
+            first_beat = int'(pair[59:36]);
+            first_lane = int'(pair[35:32]);
+            second_beat = int'(pair[31:8]);
+            second_lane = int'(pair[7:4]);
+            if (second_beat > index)
+                return;
+            if (second_beat < index) begin
+                fail($sformatf("symmetry pair %0d of %s passed unchecked at beat %0d", pair_next[carrier], carrier_name(carrier), second_beat));
+                return;
+            end
+            first = lane_value(seen_word(carrier, first_beat), first_lane);
+            second = lane_value(llr, second_lane);
+            expected = pair[0] ? -first : first;
+            if (second != expected) begin
+                fail($sformatf("LLR(-x) = -LLR(x) fails at the demapper of %s: lane %0d of beat %0d is %0d, so lane %0d of beat %0d should be %0d, not %0d%s",
+                               carrier_name(carrier), first_lane, first_beat, first, second_lane, second_beat, expected, second,
+                               pair[0] ? "" : " (the descrambler negates one of them)"));
+                return;
+            end
+            pair_next[carrier]++;
+        end
+    endtask
+
     task automatic mark_optional(int carrier, int slot);
         if (slot > optional_slot[carrier])
             optional_slot[carrier] = slot;
@@ -655,6 +747,9 @@ module kahala_demap_tb;
         end
         if (load_count != load_total)
             fail($sformatf("only %0d of %0d loads were taken", load_count, load_total));
+        for (int c = 0; c < 2; c++)
+            if (pair_next[c] != pair_total[c])
+                fail($sformatf("only %0d of %0d symmetry pairs of %s were checked", pair_next[c], pair_total[c], carrier_name(c)));
         for (int c = 0; c < 2; c++)
             if (rate_armed[c]) begin
                 if (rate_t0[c] < 0 || rate_t1[c] <= rate_t0[c])
@@ -669,6 +764,8 @@ module kahala_demap_tb;
         $display("FIGURE cycles %0d", cycle - release_cycle);
         $display("blocks %0d of A and %0d of B, beats %0d and %0d", received_blocks[0], received_blocks[1],
                  received_beats[0], received_beats[1]);
+        if (pair_total[0] + pair_total[1] > 0)
+            $display("symmetry pairs %0d of A and %0d of B", pair_next[0], pair_next[1]);
         if (!failed)
             $display("BENCH PASS");
         stopped = 1'b1;
@@ -795,6 +892,8 @@ module kahala_demap_tb;
             re_total[c] = 0;
             block_total[c] = 0;
             beat_total[c] = 0;
+            pair_total[c] = 0;
+            pair_next[c] = 0;
             re_count[c] = 0;
             re_limit[c] = 0;
             re_mode[c] = 0;
@@ -860,7 +959,10 @@ module kahala_demap_tb;
         if (apb_random == 0)
             apb_random = 1;
 
-        folder = {"tests/cases/", test, "/"};
+        folder = {case_root(), test, "/"};
+        foreach (case_files[k])
+            if (!readable({folder, case_files[k]}))
+                fail({"no file ", folder, case_files[k]});
         for (int k = 0; k < MAX_SCRIPT; k++)
             script_mem[k] = '0;
         $readmemh({folder, "script.hex"}, script_mem);
@@ -871,6 +973,8 @@ module kahala_demap_tb;
         $readmemh({folder, "blocks_b.hex"}, block_b_mem);
         $readmemh({folder, "beats_a.hex"}, beat_a_mem);
         $readmemh({folder, "beats_b.hex"}, beat_b_mem);
+        $readmemh({folder, "pairs_a.hex"}, pair_a_mem);
+        $readmemh({folder, "pairs_b.hex"}, pair_b_mem);
         for (int k = 0; k < MAX_SCRIPT; k++) begin
             word = script_mem[k];
             if (word[95:88] == SIZE[7:0])
@@ -883,6 +987,8 @@ module kahala_demap_tb;
                     5: beat_total[0] = int'(word[63:32]);
                     6: beat_total[1] = int'(word[63:32]);
                     7: watchdog_limit = longint'(word[63:32]);
+                    8: pair_total[0] = int'(word[63:32]);
+                    9: pair_total[1] = int'(word[63:32]);
                     default: ;
                 endcase
         end
diff --git a/tests/cases/gen_vectors.py b/tests/cases/gen_vectors.py
index 777ec06..11ba313 100644
--- a/tests/cases/gen_vectors.py
+++ b/tests/cases/gen_vectors.py
@@ -1,4 +1,5 @@
 #!/usr/bin/env python3
+import functools
 import math
 import pathlib
 import random
@@ -62,15 +63,26 @@ MAX_LOADS = 2048
 MAX_BLOCKS = 1024
 MAX_BEATS = 8192
 MAX_SCRIPT = 1024
+MAX_PAIRS = 4096
 
 
 class SlotPlan:
-    def __init__(self, config, words, weights, start, end):
+    def __init__(self, config, words, weights, start, end, pairs=()):
         self.config = config
         self.words = words
         self.weights = weights
         self.start = start
         self.end = end
+        self.pairs = list(pairs)
+        self.scrambling = []
+
+
+class Place:
+    def __init__(self, beat, lane, scrambled, llr):
+        self.beat = beat
+        self.lane = lane
+        self.scrambled = scrambled
+        self.llr = llr
 
 
 class Run:
@@ -152,10 +164,10 @@ class Run:
 
     # traffic
 
-    def add_slot(self, carrier, words, weights):
+    def add_slot(self, carrier, words, weights, pairs=()):
         start = len(self.stream[carrier])
         self.stream[carrier].extend(words)
-        plan = SlotPlan(self.committed[carrier], list(words), dict(weights), start, len(self.stream[carrier]))
+        plan = SlotPlan(self.committed[carrier], list(words), dict(weights), start, len(self.stream[carrier]), pairs)
         self.slots[carrier].append(plan)
         return plan
 
@@ -187,6 +199,54 @@ class Run:
                 blocks.append((begin + block.slot, block))
         return blocks, last
 
+    # where LLR i of layer-symbol j of a slot leaves the decoder queue, for a slot without DMRS or strays
+    def place(self, carrier, slot, j, i, found=None):
+        plan = self.slots[carrier][slot]
+        bits = kd_model.bits_per_symbol(plan.config.qm)
+        start = 0
+        for cb, size in enumerate(kd_model.block_sizes(plan.config)):
+            length = size // bits
+            if j < start + length:
+                break
+            start += length
+        else:
+            raise ValueError(f"layer-symbol {j} of slot {slot} of {CARRIER_NAME[carrier]} lies in no block")
+
+        beat = 0
+        for found_slot, block in found or self.results(carrier)[0]:
+            if (found_slot, block.cb) == (slot, cb):
+                break
+            beat += len(block.beats)
+        else:
+            raise ValueError(f"block {cb} of slot {slot} of {CARRIER_NAME[carrier]} never completes")
+
+        position = i * length + j - start
+        scrambled = self.sequence(plan, (start + length) * bits)[j * bits + i]
+        return Place(beat + position // kd_model.LANES, position % kd_model.LANES, scrambled, block.llrs[position])
+
+    def sequence(self, plan, length):
+        if len(plan.scrambling) < length:
+            plan.scrambling = kd_model.gold(plan.config.c_init, length)
+        return plan.scrambling
+
+    # each pair is two LLRs whose terms are exact negations under one scale, so their demapper LLRs must be too
+    def pairs(self, carrier):
+        found = self.results(carrier)[0]
+        rows = []
+        for slot, plan in enumerate(self.slots[carrier]):
+            if plan.pairs:
+                self.sequence(plan, sum(kd_model.block_sizes(plan.config)))
+            for first, second in plan.pairs:
+                a = self.place(carrier, slot, *first, found)
+                b = self.place(carrier, slot, *second, found)
+                if (a.beat, a.lane) > (b.beat, b.lane):
+                    a, b = b, a
+                negate = a.scrambled == b.scrambled
+                assert b.llr == (-a.llr if negate else a.llr), \
+                    f"the model breaks LLR(-x) = -LLR(x) in slot {slot} of {CARRIER_NAME[carrier]}: {a.llr} and {b.llr}"
+                rows.append((a.beat, a.lane, b.beat, b.lane, negate))
+        return sorted(rows, key=lambda row: (row[2], row[0], row[3], row[1]))
+
     def finish(self, **checks):
         self.op(WAIT_DONE, 0, 0, 0, "wait for every expected block")
         self.end_checks(**checks)
@@ -215,6 +275,7 @@ class Run:
         header = f"// generated by {COMMAND}, do not edit\n"
 
         tables = {}
+        pairs = {}
         for carrier in (0, 1):
             found, _ = self.results(carrier)
             blocks, beats = [], []
@@ -222,11 +283,13 @@ class Run:
                 blocks.append((slot, len(beats), len(block.beats)))
                 beats.extend(block.beats)
             tables[carrier] = (blocks, beats)
+            pairs[carrier] = self.pairs(carrier)
 
         assert len(self.stream[0]) <= MAX_RES and len(self.stream[1]) <= MAX_RES
         assert len(self.loads) <= MAX_LOADS
         assert all(len(tables[c][0]) <= MAX_BLOCKS and len(tables[c][1]) <= MAX_BEATS for c in (0, 1))
-        assert len(self.script) + 8 <= MAX_SCRIPT
+        assert all(len(pairs[c]) <= MAX_PAIRS for c in (0, 1))
+        assert len(self.script) + 10 <= MAX_SCRIPT
 
         for carrier in (0, 1):
             letter = "ab"[carrier]
@@ -237,6 +300,9 @@ class Run:
             (folder / f"blocks_{letter}.hex").write_text(header + "".join(line + "\n" for line in lines))
             lines = [f"{tag:04x}{word:032x}" for word, tag in beats]
             (folder / f"beats_{letter}.hex").write_text(header + "".join(line + "\n" for line in lines))
+            lines = [f"{beat_a:06x}{lane_a:x}{beat_b:06x}{lane_b:x}{int(negate):x}"
+                     for beat_a, lane_a, beat_b, lane_b, negate in pairs[carrier]]
+            (folder / f"pairs_{letter}.hex").write_text(header + "".join(line + "\n" for line in lines))
 
         lines = [f"{carrier << 9 | int(first) << 8 | row:03x}{data:032x}" for carrier, first, row, data in self.loads]
         (folder / "loads.hex").write_text(header + "".join(line + "\n" for line in lines))
@@ -244,7 +310,8 @@ class Run:
         sizes = [(0, len(self.stream[0]), "REs of A"), (1, len(self.stream[1]), "REs of B"), (2, len(self.loads), "loads"),
                  (3, len(tables[0][0]), "blocks of A"), (4, len(tables[1][0]), "blocks of B"),
                  (5, len(tables[0][1]), "beats of A"), (6, len(tables[1][1]), "beats of B"),
-                 (7, self.watchdog(), "watchdog in core cycles")]
+                 (7, self.watchdog(), "watchdog in core cycles"),
+                 (8, len(pairs[0]), "symmetry pairs of A"), (9, len(pairs[1]), "symmetry pairs of B")]
         lines = [f"{SIZE:02x}{kind:06x}{count:08x}{0:08x} // {text}" for kind, count, text in sizes]
         lines += [f"{code:02x}{a:06x}{b:08x}{c:08x} // {text}" for code, a, b, c, text in self.script]
         (folder / "script.hex").write_text(header + "".join(line + "\n" for line in lines))
@@ -321,10 +388,12 @@ def random_c_init(rng):
 # slot building
 
 class Spec:
-    def __init__(self, config, words, weights):
+    def __init__(self, config, words, weights, pairs=(), worked=()):
         self.config = config
         self.words = words
         self.weights = weights
+        self.pairs = list(pairs)
+        self.worked = list(worked)
 
 
 def make_config(rng, qm, layers, cb_count, n_small, e_small, e_large):
@@ -364,7 +433,7 @@ def release(run, carrier, spec, previous=None):
             run.wait_re(carrier, settled(previous))
         run.configure(carrier, spec.config)
         run.commit(carrier)
-    plan = run.add_slot(carrier, spec.words, spec.weights)
+    plan = run.add_slot(carrier, spec.words, spec.weights, spec.pairs)
     run.re_limit(carrier, plan.end)
     return plan
 
@@ -911,6 +980,125 @@ def deinterleave():
     return run
 
 
+# rounding of x = term * scale to nearest with ties away from zero, worked by hand: (x, LLR of x, LLR of -x)
+# 522239 is prime, so no term and scale make it, and 522238 stands below 127.5 LSB instead
+ROUNDED = (
+    (2047, 0, 0),
+    (2048, 1, -1),
+    (6143, 1, -1),
+    (6144, 2, -2),
+    (518143, 126, -126),
+    (518144, 127, -127),
+    (522238, 127, -127),
+    (522240, 127, -127),
+    (522241, 127, -127),
+)
+
+# (scale, term, LLR of term * scale, LLR of -term * scale)
+SCALE_LIMITS = (
+    (0, 1, 0, 0),
+    (0, 600, 0, 0),
+    (65535, 1, 16, -16),
+    (65535, 2, 32, -32),
+    (65535, 8, 127, -127),
+    (65535, 600, 127, -127),
+)
+
+ROUNDING_LIMIT = 32767
+ROUNDING_ROWS = 100
+ROUNDING_SINGLES = 40
+ROUNDING_LENGTH = 24
+
+
+# the part in use that gives each term at a level, smallest magnitude first
+@functools.lru_cache(maxsize=None)
+def term_sources(qm, level):
+    thresholds = kd_model.THRESHOLDS[qm]
+    sources = {}
+    for magnitude in range(ROUNDING_LIMIT + 1):
+        for v in (magnitude, -magnitude):
+            sources.setdefault(kd_model.distance_term(v, level, thresholds), v)
+    return sources
+
+
+# terms t and scales s with t * s = x that the level can give as t and -t, largest and smallest term
+def factors(x, sources):
+    found = [(t, x // t) for t in range(1, ROUNDING_LIMIT + 1)
+             if x % t == 0 and x // t <= 0xFFFF and t in sources and -t in sources]
+    assert found, f"no term and scale give x = {x}"
+    return sorted({found[-1], found[0]})
+
+
+# each RE carries a point (I, Q) on layer 0 and its negation on layer 1 under one scale, and the weights of
+# -2048 on the diagonal pass both exactly through the equalizer. Q gives the negated term of I at the point's
+# level, which pairs LLRs 2k and 2k + 1 of each layer-symbol, and LLRs 0 and 1 pair across the two layers.
+def rounding_spec(rng, qm):
+    bits = kd_model.bits_per_symbol(qm)
+    points = []
+    worked = []
+    for level in range(bits // 2):
+        sources = term_sources(qm, level)
+        for x, positive, negative in ROUNDED:
+            for t, scale in factors(x, sources):
+                worked.append((len(points), level, positive, negative))
+                points.append((sources[t], sources[-t], scale))
+        for scale, t, positive, negative in SCALE_LIMITS:
+            worked.append((len(points), level, positive, negative))
+            points.append((sources[t], sources[-t], scale))
+
+    # random terms under the same and new scales fill the blocks
+    res = len(points)
+    blocks = ROUNDING_SINGLES + math.ceil(max(0, 2 * res - ROUNDING_SINGLES) / ROUNDING_LENGTH)
+    fill = (ROUNDING_SINGLES + (blocks - ROUNDING_SINGLES) * ROUNDING_LENGTH) // 2 - res
+    scales = sorted({scale for _, _, scale in points})
+    for _ in range(fill):
+        sources = term_sources(qm, rng.randrange(bits // 2))
+        t = rng.choice(sorted(t for t in sources if t > 0 and -t in sources))
+        if len(scales) < ROUNDING_ROWS and rng.random() < 0.5:
+            scales.append(rng.randint(1, 0xFFFF))
+        points.append((sources[t], sources[-t], rng.choice(scales)))
+
+    rows = {scale: row for row, scale in enumerate(sorted(set(scales)))}
+    assert len(rows) <= ROUNDING_ROWS
+    weights = {row: kd_model.pack_weight_row((-2048, 0), (0, 0), (0, 0), (-2048, 0), scale, scale)
+               for scale, row in rows.items()}
+    order = sorted(range(len(points)), key=lambda k: rows[points[k][2]])
+
+    words = []
+    for position, k in enumerate(order):
+        i, q, scale = points[k]
+        words.append(kd_model.pack_re((-i, -q), (i, q), 2 * rows[scale], position % 14,
+                                      first=position == 0, last=position == len(order) - 1))
+
+    config = make_config(rng, qm, 2, blocks, ROUNDING_SINGLES, bits, bits * ROUNDING_LENGTH)
+    assert layer_symbols(config) == 2 * len(points)
+
+    # pairs found from the terms alone, which do not depend on the rounding
+    thresholds = kd_model.THRESHOLDS[qm]
+    pairs = []
+    for position, k in enumerate(order):
+        i, q, scale = points[k]
+        lanes = []
+        for layer, (part_i, part_q) in enumerate(((i, q), (-i, -q))):
+            for lane in range(bits):
+                v = part_i if lane % 2 == 0 else part_q
+                lanes.append(((2 * position + layer, lane), kd_model.distance_term(v, lane // 2, thresholds)))
+        pairs += [(a, b) for n, (a, term_a) in enumerate(lanes) for b, term_b in lanes[n + 1:]
+                  if term_a and term_a == -term_b]
+
+    # hand-worked LLRs of the demapper, lanes 2k and 2k + 1 on each layer
+    expected = []
+    where = {k: position for position, k in enumerate(order)}
+    for k, level, positive, negative in worked:
+        j = 2 * where[k]
+        expected += [((j, 2 * level), positive), ((j, 2 * level + 1), negative)]
+        if level == 0:
+            expected += [((j + 1, 0), negative), ((j + 1, 1), positive)]
+        else:
+            expected += [((j + 1, 2 * level), positive), ((j + 1, 2 * level + 1), negative)]
+    return Spec(config, words, weights, pairs, expected)
+
+
 def saturation():
     run = Run("saturation", 91)
     rng = run.rng
@@ -919,10 +1107,28 @@ def saturation():
         config = make_config(rng, qm, layers, cb_count, 0, size, size)
         specs[carrier].append(make_spec(run, carrier, config, prb_first=rng.randrange(200), symbol=rng.randrange(14),
                                         scale=(3000, 65535), full_scale_every=5))
+
+    # rounding slots of every modulation ahead of them on both carriers
+    rounding = random.Random(93)
+    for carrier in (0, 1):
+        specs[carrier][:0] = [rounding_spec(rounding, qm) for qm in range(4)]
     play(run, specs)
     run.finish()
 
-    lanes = [llr for carrier in (0, 1) for _, block in run.results(carrier)[0] for llr in block.llrs]
+    # the hand-worked values against the model, and the descrambler's sign on them
+    scrambled = [0, 0]
+    for carrier in (0, 1):
+        found = run.results(carrier)[0]
+        for slot in range(4):
+            for (j, i), llr in specs[carrier][slot].worked:
+                place = run.place(carrier, slot, j, i, found)
+                assert place.llr == (-llr if place.scrambled else llr), \
+                    f"the model gives {place.llr} for LLR {i} of layer-symbol {j} of slot {slot} of {CARRIER_NAME[carrier]}, " \
+                    f"worked out as {llr}" + (" and negated by the descrambler" if place.scrambled else "")
+                scrambled[place.scrambled] += 1
+    assert min(scrambled) > 0, "the descrambler negates all or none of the hand-worked LLRs"
+
+    lanes = [llr for carrier in (0, 1) for slot, block in run.results(carrier)[0] if slot >= 4 for llr in block.llrs]
     assert lanes.count(127) > 500 and lanes.count(-127) > 500, "the case saturates too few LLRs"
     assert sum(1 for llr in lanes if abs(llr) < 127) > 100, "the case has too few LLRs below saturation"
     return run
