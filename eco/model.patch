diff -ru a/model/USAGE.rst b/model/USAGE.rst
--- a/model/USAGE.rst
+++ b/model/USAGE.rst
@@ -11,3 +11,7 @@
 ``python3 model/generate_cases.py``, which prints every block's outcome and checks each file against
 the plain Berlekamp-Massey solver. The seeds are fixed, so the files change only when the model or the
 generator changes. Never edit the files by hand, because a test compares them with a fresh generation.
+
+``tests/cases/failures.hex`` ends in one more record, the counters after its blocks are sent as one
+stream, in the order of ``Counters.NAMES``. The testbench streams the file from cleared counters and
+compares the registers with that record.
diff -ru a/model/generate_cases.py b/model/generate_cases.py
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -119,6 +119,37 @@
     return scenarios
 
 
+# Clean, corrected, failed, short and long blocks at the smoke configuration, as one stream. Each
+# decoded block is drawn again until its flags are the ones designed, because a random error count
+# above 16 can in rare cases land on another codeword.
+def failures(rng):
+    config = Config(depth=2, span=1, cap=32, round_limit=4)
+    size = 255 * config.depth
+
+    def decoded(name, counts, flags, tail=0):
+        for _ in range(20):
+            case = cases.random_block(rng, name, config, counts)
+            case.tail = [rng.randrange(256) for _ in range(tail)]
+            if case.block().flags == flags:
+                return case
+        raise cases.ScenarioError("no %s block with flags %d" % (name, flags))
+
+    return [
+        decoded("clean", [0, 0], 0),
+        decoded("codeword 0 failed", [24, 3], 0b01),
+        decoded("corrected", [6, 9], 0),
+        cases.short_scenario(rng, "short, 210 bytes", config, size - 300),
+        decoded("both failed", [30, 40], 0b11),
+        decoded("codeword 1 failed", [0, 28], 0b10),
+        decoded("clean after failures", [0, 0], 0),
+        decoded("long, tail 5", [4, 2], 0, tail=5),
+        cases.short_scenario(rng, "short by one byte", config, size - 1),
+        decoded("codeword 0 failed again", [20, 0], 0b01),
+        decoded("corrected after short", [3, 0], 0),
+        decoded("long, codeword 1 failed", [1, 36], 0b10, tail=12),
+    ]
+
+
 def history(result):
     # codewords attempted in each round, + for a success and - for a failure
     rounds = []
@@ -137,12 +168,32 @@
     ("review.hex", review, 6),
     ("stress.hex", stress, 7),
     ("halves.hex", halves, 8),
+    ("failures.hex", failures, 9),
 )
 
+# files that end in the counters of the whole file
+COUNTED = ("failures.hex",)
+
+
+def stream_counters(blocks):
+    # frame and decode the blocks again as the one stream that the bench sends
+    beats = [beat for block in blocks for beat in block.beats]
+    configs = [block.config for block in blocks for _ in block.beats]
+    framed, counters = stream.run(beats, lambda index: configs[index])
+    if [block.output for block in framed] != [block.output for block in blocks]:
+        raise SystemExit("the blocks frame differently as one stream")
+    return counters
+
 
-def cross_check(path, blocks):
+def cross_check(path, blocks, counters=None):
     # read the file back and decode its input again with the plain BM solver
-    for (config, beats, output, statistics), block in zip(casefile.read(path), blocks):
+    if counters is None:
+        records = casefile.read(path)
+    else:
+        records, record = casefile.read_counters(path)
+        if record != counters.values:
+            raise SystemExit("%s: counter record differs from the model" % path)
+    for (config, beats, output, statistics), block in zip(records, blocks):
         framed = stream.frame(beats, config)
         if len(framed) != 1:
             raise SystemExit("%s: block framed as %d blocks" % (path, len(framed)))
@@ -167,9 +218,14 @@
                                               block.retries, block.rounds), flush=True)
             if block.rounds > 2:
                 print("    %s" % history(block.result), flush=True)
+        counters = None
+        if file_name in COUNTED:
+            counters = stream_counters(blocks)
+            print("  counters %s" % ", ".join("%s %d" % (name, counters[name]) for name in counters.NAMES),
+                  flush=True)
         path = os.path.join(output, file_name)
-        words = casefile.write(path, blocks)
-        cross_check(path, blocks)
+        words = casefile.write(path, blocks, counters)
+        cross_check(path, blocks, counters)
         size = os.path.getsize(path)
         total += size
         print("  %d blocks, %d words, %d bytes, checked against the BM solver" % (len(blocks), words, size))
diff -ru a/model/kourou_model/casefile.py b/model/kourou_model/casefile.py
--- a/model/kourou_model/casefile.py
+++ b/model/kourou_model/casefile.py
@@ -1,8 +1,10 @@
 # Scenario file format for the testbench
 
-from .stream import Config
+from .stream import Config, Counters
 
 HEADER = "// Generated by model/generate_cases.py. Do not edit, regenerate instead."
+COUNTER_HEADER = "// The last %d words are the counters after the whole file: %s." % (
+    len(Counters.NAMES), ", ".join(Counters.NAMES))
 
 
 def block_words(block):
@@ -15,17 +17,37 @@
     return words
 
 
-def write(path, blocks):
+def write(path, blocks, counters=None):
     words = [len(blocks)]
     for block in blocks:
         words += block_words(block)
+    header = [HEADER]
+
+    # close the file with the counter record when there is one
+    if counters is not None:
+        words += [counters[name] for name in Counters.NAMES]
+        header.append(COUNTER_HEADER)
     with open(path, "w") as handle:
-        handle.write(HEADER + "\n")
+        handle.writelines(line + "\n" for line in header)
         handle.writelines("%08x\n" % (word & 0xFFFFFFFF) for word in words)
     return len(words)
 
 
 def read(path):
+    blocks, rest = read_blocks(path)
+    if rest:
+        raise ValueError("%s has %d words left over" % (path, len(rest)))
+    return blocks
+
+
+def read_counters(path):
+    blocks, rest = read_blocks(path)
+    if len(rest) != len(Counters.NAMES):
+        raise ValueError("%s ends in %d words, not a counter record" % (path, len(rest)))
+    return blocks, dict(zip(Counters.NAMES, rest))
+
+
+def read_blocks(path):
     with open(path) as handle:
         words = [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]
     count = words[0]
@@ -42,6 +64,4 @@
         statistics = words[position:position + 7]
         position += 7
         blocks.append((config, beats, output, statistics))
-    if position != len(words):
-        raise ValueError("%s has %d words left over" % (path, len(words) - position))
-    return blocks
+    return blocks, words[position:]
diff -ru a/model/kourou_model/stream.py b/model/kourou_model/stream.py
--- a/model/kourou_model/stream.py
+++ b/model/kourou_model/stream.py
@@ -47,6 +47,10 @@
         return 0 if self.kind == "normal" else 1
 
     @property
+    def failed_blocks(self):
+        return int(self.flags != 0)
+
+    @property
     def failed_codewords(self):
         return self.depth if self.kind == "short" else self.result.failed_codewords
 
@@ -131,14 +135,14 @@
 
 class Counters:
     NAMES = ("blocks", "failed_codewords", "corrected_codewords", "corrected_symbols", "retries",
-             "length_errors")
+             "length_errors", "failed_blocks")
 
     def __init__(self):
         self.values = dict.fromkeys(self.NAMES, 0)
 
     def add(self, block):
         increments = (1, block.failed_codewords, block.corrected_codewords, block.corrected_symbols,
-                      block.retries, block.length_errors)
+                      block.retries, block.length_errors, block.failed_blocks)
         for name, increment in zip(self.NAMES, increments):
             self.values[name] = (self.values[name] + increment) & COUNTER_MASK
 
diff -ru a/model/tests/test_stream.py b/model/tests/test_stream.py
--- a/model/tests/test_stream.py
+++ b/model/tests/test_stream.py
@@ -75,6 +75,48 @@
         counters.add(case.block())
         self.assertEqual(counters["corrected_symbols"], 3)
 
+    def test_failed_blocks_count_blocks_with_flags(self):
+        rng = random.Random(404)
+        config = Config(3, 1, 32, 1)
+        designed = [("clean", [0, 0, 0], 0), ("corrected", [5, 0, 9], 0), ("one failed", [0, 30, 2], 0b010),
+                    ("two failed", [25, 0, 33], 0b101), ("all failed", [40, 28, 35], 0b111)]
+        beats = []
+        for name, counts, flags in designed:
+            block = cases.random_block(rng, name, config, counts).block()
+            self.assertEqual(block.flags, flags, name)
+            beats += block.beats
+
+        # a short block and a long one with a failed codeword close the stream
+        short = cases.short_scenario(rng, "short", config, 400)
+        long = cases.random_block(rng, "long", config, [0, 0, 29])
+        long.tail = [0x55] * 6
+        beats += short.beats() + long.beats()
+        blocks, counters = stream.run(beats, config)
+        self.assertEqual([b.kind for b in blocks], ["normal"] * 5 + ["short", "long"])
+        self.assertEqual([b.failed_blocks for b in blocks], [0, 0, 1, 1, 1, 1, 1])
+        self.assertEqual(blocks[5].output[-1][2], 0b111)
+        self.assertEqual(counters["blocks"], 7)
+        self.assertEqual(counters["failed_blocks"], 5)
+        self.assertEqual(counters["failed_codewords"], 10)
+        self.assertEqual(counters["length_errors"], 2)
+        self.assertEqual(counters["failed_blocks"], sum(b.output[-1][2] != 0 for b in blocks))
+
+    def test_failed_blocks_wrap(self):
+        counters = stream.Counters()
+        counters.values["failed_blocks"] = 0xFFFFFFFF
+        config = Config(1, 1, 32, 4)
+        clean = cases.random_block(self.rng, "clean", config, [2]).block()
+        short = cases.short_scenario(self.rng, "short", config, 100).block()
+        failed = cases.random_block(self.rng, "failed", config, [30]).block()
+        self.assertEqual(failed.flags, 1)
+        counters.add(clean)
+        self.assertEqual(counters["failed_blocks"], 0xFFFFFFFF)
+        counters.add(short)
+        self.assertEqual(counters["failed_blocks"], 0)
+        counters.add(failed)
+        self.assertEqual(counters["failed_blocks"], 1)
+        self.assertEqual(counters["blocks"], 3)
+
     def test_config_word(self):
         self.assertEqual(Config().word, stream.DEFAULT_CONFIG)
         self.assertEqual(Config.from_word(0x3ABC & 0xFFFF).word, 0x3ABC)
@@ -101,6 +143,34 @@
         self.assertEqual(statistics, [block.failed_codewords, block.corrected_codewords,
                                       block.corrected_symbols, 0, 0, 0, 1])
 
+    def test_counter_record_round_trip(self):
+        rng = random.Random(7)
+        config = Config(2, 1, 32, 4)
+        blocks = [cases.random_block(rng, "failed", config, [0, 31]).block(),
+                  cases.short_scenario(rng, "short", config, 90).block()]
+        counters = stream.Counters()
+        for block in blocks:
+            counters.add(block)
+        with tempfile.TemporaryDirectory() as directory:
+            path = os.path.join(directory, "counted.hex")
+            casefile.write(path, blocks, counters)
+            records, record = casefile.read_counters(path)
+            with self.assertRaises(ValueError):
+                casefile.read(path)
+        self.assertEqual(len(records), 2)
+        self.assertEqual(record, counters.values)
+        self.assertEqual(record["failed_blocks"], 2)
+
+    def test_failures_file_counts_its_stream(self):
+        records, record = casefile.read_counters(os.path.join(CASES_DIR, "failures.hex"))
+        beats = [beat for _, block_beats, _, _ in records for beat in block_beats]
+        configs = [config for config, block_beats, _, _ in records for _ in block_beats]
+        blocks, counters = stream.run(beats, lambda index: configs[index])
+        self.assertEqual(record, counters.values)
+        self.assertEqual(record["failed_blocks"], sum(output[-1][2] != 0 for _, _, output, _ in records))
+        mix = {(block.kind, block.failed_blocks) for block in blocks}
+        self.assertLessEqual({("normal", 0), ("normal", 1), ("short", 1), ("long", 0), ("long", 1)}, mix)
+
     def test_generated_files_are_current(self):
         sys.path.insert(0, MODEL_DIR)
         import generate_cases
