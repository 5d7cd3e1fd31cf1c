Filler beats in the reference model (release 1.2): a sample-port beat tagged 15 is dropped at the head
without being counted in ERRORS. Changes model/vfu_model.py and adds model tests of fillers to tests/test_model.py.

--- a/model/vfu_model.py
+++ b/model/vfu_model.py
@@ -22,6 +22,7 @@
 STORE = 64
 COEF_WORDS = 256
 NO_WRITEBACK = 15
+FILLER = 15  # sample-port tag of a filler beat
 
 MASK16 = (1 << 16) - 1
 MASK40 = (1 << 40) - 1
@@ -199,10 +200,10 @@
     """The whole unit at its ports, in port order.
 
     op(word) and sample(tag, data) offer a beat at the op port or the sample port (tag 0 .. 7 a sample
-    vector of that tile, 8 a coefficient word, 9 .. 15 illegal). Ops run in order as soon as what they
-    wait for has arrived. results() returns and forgets the result beats so far as (tag, data) pairs,
-    data None where the specification leaves it undefined. reset() is a core reset. waiting() tells
-    how many ops and sample beats are still held; finish() raises Deadlock if any are.
+    vector of that tile, 8 a coefficient word, 9 .. 14 illegal, 15 a filler). Ops run in order as soon
+    as what they wait for has arrived. results() returns and forgets the result beats so far as (tag,
+    data) pairs, data None where the specification leaves it undefined. reset() is a core reset.
+    waiting() tells how many ops and sample beats are still held; finish() raises Deadlock if any are.
     """
 
     def __init__(self, entries=ENTRIES):
@@ -272,7 +273,7 @@
                 self.coef[tile][self._loadc_address] = signed16(data >> (16 * tile))
             self._loadc_address = (self._loadc_address + 1) % COEF_WORDS
             self._loadc_left -= 1
-        else:
+        elif tag != FILLER:
             self._count_error()
         self._port.pop(0)
         return True
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -334,7 +334,8 @@
     for word in illegal:
         vfu.op(word)
     vfu.sample(9, 0)
-    vfu.sample(15, 0)
+    vfu.sample(14, 0)
+    vfu.sample(model.FILLER, 0)
     assert vfu.results() == []
     assert vfu.errors == len(illegal) + 2
     vfu.op(model.encode_fir(model.FIRU, 8, 0, 0, True, True, wb=15, lcount=0, lentry=15))
@@ -408,6 +409,104 @@
     assert [data for _, data in vfu.results()] == [None] * 8
 
 
+# filler beats
+
+def test_fillers_take_no_store_position_and_are_not_counted():
+    generator = random.Random(29)
+    coefs, vectors = random_data(generator, E + 4)
+    plain = unit(coefs, vectors)
+    padded = model.Vfu(E)
+    padded.sample(model.FILLER, 0)
+    padded.op(model.encode_loadc(0, 256))
+    for address in range(256):
+        padded.sample(model.TILES, coefficient_word(coefs, address))
+        if address % 5 == 0:
+            padded.sample(model.FILLER, address)
+
+    # fillers at every position of a burst, before tile 0 to after tile 7
+    for number in range(E + 4):
+        for position in range(9):
+            if position == number % 9:
+                for _ in range(number % 3 + 1):
+                    padded.sample(model.FILLER, generator.getrandbits(128))
+            if position < 8:
+                padded.sample(position, vectors[position][number])
+
+    for vfu in (plain, padded):
+        preload(vfu)
+        vfu.op(model.encode_fir(model.FIRU, 40, 3, 1, True, True, 18, lcount=4, lentry=0, lvec=E))
+        for entry in range(4):
+            vfu.op(model.encode_move(entry))
+    beats = padded.results()
+    assert beats == plain.results()
+    assert [data for _, data in beats[8:]] == [vectors[tile][E + entry] for entry in range(4) for tile in range(8)]
+    assert padded.coef == plain.coef
+    assert padded.waiting() == (0, 0) and padded.errors == 0
+    padded.finish()
+
+
+def test_loadc_skips_fillers_between_its_words():
+    vfu = model.Vfu(E)
+
+    # a filler ahead of a word that no LOADC takes is dropped, one behind it waits
+    vfu.sample(model.FILLER, 1)
+    vfu.sample(model.TILES, coefficient_word(same(7), 0))
+    vfu.sample(model.FILLER, 2)
+    vfu.sample(model.FILLER, 3)
+    assert vfu.waiting() == (0, 3)
+    vfu.op(model.encode_loadc(254, 3))
+    vfu.op(model.encode_move(0))
+    assert vfu.waiting() == (1, 0)
+
+    # an illegal tag between the words is skipped too, and counted
+    vfu.sample(model.TILES, coefficient_word(same(8), 0))
+    vfu.sample(model.FILLER, 4)
+    vfu.sample(14, 5)
+    vfu.sample(model.TILES, coefficient_word(same(9), 0))
+    assert vfu.waiting() == (0, 0)
+    assert [vfu.coef[5][address] for address in (254, 255, 0, 1)] == [7, 8, 9, None]
+    assert len(vfu.results()) == 8 and vfu.errors == 1
+    vfu.finish()
+
+
+def test_filler_never_waits_at_a_full_tile():
+    vfu = model.Vfu(E)
+    for number in range(model.STORE):
+        for tile in range(8):
+            vfu.sample(tile, model.pack([number] * 8))
+    for _ in range(5):
+        vfu.sample(model.FILLER, 0)
+    assert vfu.waiting() == (0, 0)
+
+    # behind a vector for a full tile a filler waits in port order until a SWAP frees space
+    vfu.sample(0, model.pack([64] * 8))
+    vfu.sample(model.FILLER, 0)
+    vfu.sample(1, model.pack([65] * 8))
+    assert vfu.waiting() == (0, 3)
+    vfu.op(model.encode_swap())
+    assert vfu.waiting() == (0, 0)
+    assert [len(vfu.store[tile]) for tile in range(3)] == [65, 65, 64]
+    assert vfu.errors == 0
+
+
+def test_reset_discards_fillers_and_a_later_filler_takes_no_position():
+    vfu = model.Vfu(E)
+    vfu.sample(model.TILES, 0)
+    vfu.sample(model.FILLER, 0)
+    vfu.sample(9, 0)
+    assert vfu.waiting() == (0, 3) and vfu.errors == 0
+    vfu.reset()
+    assert vfu.waiting() == (0, 0) and vfu.errors == 0
+
+    vfu.sample(model.FILLER, 0)
+    for tile in range(8):
+        vfu.sample(tile, model.pack([tile + 1] * 8))
+    vfu.op(model.encode_fir(model.FIRU, 1, 0, 0, True, False, lcount=1, lentry=0, lvec=0))
+    vfu.op(model.encode_move(0))
+    assert [data for _, data in vfu.results()] == [model.pack([tile + 1] * 8) for tile in range(8)]
+    assert vfu.errors == 0
+
+
 # op stream
 
 @pytest.mark.parametrize("taps", range(1, 257))
