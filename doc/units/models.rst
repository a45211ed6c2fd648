..  ---------------------------------------------------------------------
..  models.rst                Reference model, test cases, protocol models
..  ---------------------------------------------------------------------

=====================================
Reference model and protocol models
=====================================

1 Reference model
=================

``model/bex_model.py`` computes, from a stream of input words and the strip
edges of each swath start, the records that every strip output must carry. It
implements sections 3 to 6 of the interface specification and uses the
Python standard library alone.

The model works through the stream in order. A definition load writes the
256-entry cache at once, so every reference reads exactly the definitions that
precede it. A reference is expanded column by column, and each column is
counted against the lane that owns its origin x (the half-open ranges of
section 5.1). Only the set of pieces per strip reaches the output, so the
owning lane affects nothing but the statistics in ``info.txt``.

Each trapezoid is mapped corner by corner with the orientation table and
translated to its placement, with every coordinate taken modulo 2\ :sup:`20`.
The mapped quadrilateral is then sliced at the distinct y values of its
corners. Without a quarter turn there are two such values and one slice, which
is the record formed again. With a quarter turn there are up to four values,
so up to three pieces. The strip cut follows section 5.3. For strip k the split
levels are the two bases and the crossings of the slanted sides with edges k
and k+1 strictly between the bases. Each part is clipped to the closed range
[edge k, edge k+1] and kept only if its height is positive and one of its
bases has positive length.

A band is closed by each band end. The pieces of a band on one strip are sorted
by the 32-bit key and then by the whole 128-bit record, and a band without a
piece on a strip gives the empty band record. A band with more than 511 pieces
on a strip overflows. The excess is added to that strip's dropped count, which
saturates at 65535.

The following choices were made where the specification leaves room.

.. table:: Modelling choices

   ================================== ============================================================
   Point                              Choice
   ================================== ============================================================
   splitting after translation        Corner levels and crossings are compared on final
                                      coordinates, which the host keeps free of wrap.
   overflowing band in a strip file   Every piece of the band is listed. The output carries 511
                                      of them in key order, and ``info.txt`` names the band.
   band numbers in a strip file       Counted from 0 at the start of the stream and not restarted
                                      by a swath start. The output itself carries no band number.
   reference outside a band           A reference before the first swath start, or a swath start
                                      inside an open band, stops the model. No case contains one.
   unloaded cache entry               A reference to an entry that was never loaded stops the model.
   ================================== ============================================================

2 Geometric self-check
======================

``python3 model/bex_model.py self-check`` draws random cell trapezoids with
vertical and 45-degree sides, random orientations, origins and edges (equal
edges included), and checks that the pieces of all strips tile the transformed
trapezoid exactly. Every piece must be a valid record inside its own strip, the
piece areas must add up to the area of the mapped quadrilateral, and on every
scanline between its lowest and highest corner the piece spans must meet end
to end and cover exactly the span of the quadrilateral, which is computed
independently of the slicing.

The results are listed below.

.. table:: Self-check results

   ========================================= =========== ========
   Run                                       Trapezoids  Failed
   ========================================= =========== ========
   model as delivered, seed 1                20,000      0
   model as delivered, seed 7                3,000       0
   cut without the crossing splits, seed 1   2,000       312
   ========================================= =========== ========

The last run uses ``--no-crossing-split``, which cuts at the bases alone. Its
first failure is an MY90 placement whose pieces no longer add up to the shape's
area, so the check does detect a broken cut.

3 Test cases
============

``python3 model/gen_cases.py`` writes the cases into ``tests/cases/`` from fixed
seeds, so a second run gives identical files.
``python3 model/bex_model.py check-case tests/cases/*/ tests/cases/*/part2``
recomputes every folder from its own ``words.hex`` and ``edges.hex`` and
compares.

Each case folder contains the files below. The testbench reads the hex files
with ``$readmemh``.

.. table:: Case files

   ================ =================================================================
   File             Contents
   ================ =================================================================
   ``words.hex``    word count N (64 hex digits), then N input words, MSB first
   ``edges.hex``    swath start count S (15 digits), then S lines {edge 3, edge 2, edge 1}
   ``stripK.hex``   record count R (36 digits), then R lines {band (16 bits), record}
   ``overflow.hex`` four lines of 4 digits, dropped pieces of strips 0 to 3
   ``info.txt``     what the case exercises, pieces per band and strip
   ================ =================================================================

Records of one band are sorted by key and then by the record, so a testbench
compares every run of equal keys as a set. The cases are listed below with
their sizes.

.. table:: Cases

   ========== ====== ======= ===================================================================
   Case       Words  Records Exercises
   ========== ====== ======= ===================================================================
   workload   324    7,271   sustained throughput, 8 bands of 150 to 280 pieces a strip, arrays
                             spanning strips, three quarters R0, bands 5 to 7 in x order
   random     801    6,586   bands of 2 to 511 pieces a strip, large and small alternating
   orient     108    232     all eight orientations on ten cells, quarter turns giving 1, 2, 3
                             pieces, triangles, 45-degree sides
   crossing   60     1,634   pieces crossing 1 to 3 edges, slanted sides crossing edges, pieces
                             on an edge, a 255-column array across the swath from strip 0, a
                             swath with edge 2 equal to edge 3
   swaths     144    552     two swaths with different edges, the first ending with references
                             across an edge
   longref    26     844     a long last reference on lane 0 feeding strip 1, then two empty
                             bands (design review R3)
   overflow   233    1,818   600 and 530 pieces on one strip, 511 exactly, recovery
   fence      39     273     reference, redefinition, reference of one cell within a band,
                             cache addresses wrapping, ignored opcodes and bits, references
                             that produce nothing
   reset      66     716     small bands, self-contained second part from word 39
   stale      54     370     300 pieces on strip 1, then 64 pieces after a core reset
   heap       314    300     key sequences from the design review (R1) and from the heap
                             pipeline model's counterexamples
   keys       3,229  4,234   3 bands of 300 to 480 pieces a strip with y_bottom over the whole
                             coordinate range, edges with low bits set, slanted sides and
                             corners within a few units of an edge
   ========== ====== ======= ===================================================================

The reset and stale cases are also written as ``part2/``, which holds the
second part alone with its band numbers restarting at 0, as the outputs carry
it after a core reset. The second part starts with a swath start, loads its
definitions at the cache addresses of the first part with different shapes,
and then references them.

4 Band protocol model
=====================

``model/murphi/band_protocol.m`` follows the band protocol of section 13 of the
interface specification, one message at a time. The cutters send the pieces of
each band and then one band-end marker to every destination, into a crossbar
queue per source two items deep. The crossbar passes the head item of a source
only when its band is the destination's open band or the one before, and it
sees ``xin_open_band`` through its own copy, which lags the sorter's value by
any number of steps. A passed item waits in a two-item link. Each sorter keeps
one marker flag per source and band number modulo 4, two heaps for alternate
bands, and its drain counter. It starts to drain band b once band b is
complete and band b-1 has drained, pops one entry per step, and after the last
pop frees the heap for band b+2 and advances its open band.

The model checks the following, with the true band of every item carried as a
field that no rule of the design reads.

.. table:: Band protocol checks

   ============ ==================================================================
   Property     Check
   ============ ==================================================================
   ownership    every piece is inserted into the heap that is filling its own band
   order        bands drain in order, and a band drains only when complete
   data         at drain start each source has delivered exactly its pieces
   messages     a marker for a flag that is set, a piece for a draining heap, or a
                marker of a drained band is an error
   deadlock     a state without an enabled rule is an error, and from every state
                the end of the stream must be reachable (liveness)
   ============ ==================================================================

The stream is two sources, one destination and three bands. Band 0 is long on
source 0 (three pieces) and has one piece on source 1, and bands 1 and 2 are
empty. Arbitration is left free, which covers the round-robin arbiter. Wider
configurations and the one-heap build are run from the same file by changing
its constants.

The model leaves out the contents and order of the pieces within a band (that
belongs to the heap), heap overflow, back-pressure on the strip output other
than through free interleaving, resets, and swath starts, which travel in
stream order like markers and do not touch the band state.

5 Heap pipeline model
=====================

``model/murphi/heap_pipeline.m`` follows one heap of three levels (seven
entries) cycle by cycle, with keys 0 to 2 and two bands on the same heap. Each
level is a register file with one read and one write a cycle and read data
registered after the edge. A read of the slot written on the same edge returns
undefined data, so the model stops if anything but the bypass serves it. The
bypass register of each level holds the entry written at the last edge and
is chosen by slot match. Flop levels read their current contents, which equals
this arrangement, so all three levels use it.

An insert enters every cycle at most, follows the path to slot count + 1,
keeps the smaller key at each node and writes its key into the free slot. A pop
enters at most every second cycle, takes the root, and sinks the hole: the
smaller valid child moves up, and the hole ends as an invalid entry where no
valid child remains. The environment chooses any mix of inserts, pops and idle
cycles within these timing rules.

.. table:: Heap timing rules in the model

   ====================================== ========
   Rule                                   Cycles
   ====================================== ========
   pop to pop, at least                   2
   last insert to first pop, at least     2
   last pop to first insert, at least     1
   insert to insert, at least             1
   ====================================== ========

The model checks that pops leave in key order within the band, that no key
leaves more often than it entered, that every key leaves, that an insert finds
its path occupied and its target slot free, that no level is read twice in a
cycle, and that a drained heap holds no valid entry. It leaves out the payload
RAM, the collar and BIST, band sizes above seven, overflow, and the second
heap.

6 Results
=========

``model/run_models.sh`` builds each model with rumur (``--deadlock-detection
stuck``), compiles the verifier with ``-O2 -mcx16`` and runs it with two
threads and a limit of 300 s. It then runs the geometric self-check. The
results of the last run are listed below.

.. table:: Model results

   ================================== ============= ========= ===================
   Model                              States        Time (s)  Result
   ================================== ============= ========= ===================
   band protocol, 2 sources, 1 dest.  1,338         0.0       no error
   same with one heap                 729           0.0       no error
   band protocol, 2 sources, 2 dest.  49,527        1.3       no error
   3 sources, 2 dest., 4 bands        2,394,174     73        no error
   heap pipeline, 3 levels, 2 bands   2,550,597     28        no error
   ================================== ============= ========= ===================

7 Counterexamples
=================

Each model has variants that reproduce a fault or drop a rule, each set by one
constant (``PARITY_ONLY`` and ``POP_FROM_LAST`` reproduce the design review's
R3 and R1, the others relax a timing rule or disable the bypass). Every variant
must fail, and its shortest trace (one thread) is recorded below with the case
that replays it.

.. table:: Variant traces

   ========================= ==================================================== ================
   Variant                   Trace                                                Case
   ========================= ==================================================== ================
   ``PARITY_ONLY``           Source 1 sends its band-0 piece and the markers of   ``longref``
                             bands 0, 1 and 2, none held. The sorter counts two
                             even markers and drains band 0 before any of source
                             0's three pieces arrives. 454 states.
   ``POP_FROM_LAST``         Inserts 0, 0, 1, then pops two cycles apart. The     ``heap`` band 1
                             second pop takes slot 2 before the first pop's
                             write of key 1 into it lands, so key 0 leaves three
                             times and key 1 is lost. 13,584 states.
   no bypass                 Three back-to-back inserts of key 0. The second      ``heap`` band 2
                             reads the root on the edge that the first writes it.
                             16 states.
   fill-to-drain gap of 1    Inserts 0, 0 and a pop in the next cycle. The pop    ``heap`` band 3
                             and the insert read level 1 in the same cycle.
                             22 states.
   pop spacing of 1          Inserts 0, 0, two pops in consecutive cycles. The    ``heap`` bands 4
                             second pop reads slot 2 before the first clears it,  and 6
                             so the root stays valid and the next band's insert
                             finds its target occupied. 1,943 states.
   ========================= ==================================================== ================

The heap case inserts each key sequence on every strip in stream order, so the
lane's heap sees exactly the trace's inserts. The trace's timing depends on
the sorter, so the case holds the sequence and the testbench checks the
result.

The model fixes one rule that the sorter must follow: the first pop of a band
must enter at least two cycles after the band's last insert, because the
insert still writes the deeper levels that the pop reads.
