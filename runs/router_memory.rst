Router memory: the allocator of the detailed router's session
============================================================

The detailed route of the next pass (``next_droute``, C library allocator,
8 threads) reached 47,574 MB at its peak, on a machine of 48,330 MB with no
swap file, and the peak did not fall at 8 threads against 12 (47.7 GB). This
record finds the cause and the fix, with probes on the next pass's global
route database (flow of commit 3b6aa56), the router alone with the same
layers, stopped after iteration 0 (``-droute_end_iter 1``).

The cause
---------

In the next pass's route the router's memory rose with the share of
iteration 0 done, and never fell:

============  ==========  ==========
iteration 0   elapsed     memory
============  ==========  ==========
10%           2 min 04 s  14.3 GB
20%           4 min 49 s  28.8 GB
30%           6 min 54 s  33.8 GB
40%           10 min 25   34.0 GB
100%          28 min 24   44.3 GB
============  ==========  ==========

The router (OpenROAD's detailed router, its optimization flow) splits the
routing windows of an iteration into checkerboard batches, runs every window
of a batch on the threads, and keeps every window's worker until the whole
batch has ended. The memory of a batch therefore scales with the windows in
it, not with the threads, which fits the equal peaks at 8 and 12 threads.
With the C library's allocator the memory freed at the end of a batch stays
with the process, split over the threads' arenas, and the next batch adds to
it, so the size climbs batch by batch.

Probes
------

* C library allocator with two arenas (``MALLOC_ARENA_MAX=2``, 8 threads):
  pin access had not ended after 31 minutes (7 min 31 s in the full route),
  so the threads contend for the arenas; stopped. Not usable.
* jemalloc (``LD_PRELOAD`` of Debian's ``libjemalloc2``, 7 threads): pin
  access 5 min 32 s with a peak of 1.07 GB; in iteration 0 the router
  reported 12.7 GB at 10% (1 min 52 s), 26.6 GB at 20% (4 min 41 s),
  **7.1 GB at 30%** (6 min 51 s, after the first batch ended) and 23.5 GB
  at 40% (11 min 16 s), with 8,378 violations at 30% and 40% as in the full
  route. The process size, sampled every 30 s, was 31.0 GB about 13 minutes
  into iteration 0; a whole sign-off run that started beside the probe then
  took the rest of the machine's memory, and the kernel stopped the probe
  (33.6 GB resident). The memory of each batch is returned when the batch
  ends, so the process holds about one batch at a time.

The fix
-------

The route stage loads jemalloc into the router's session alone
(``DROUTE_MALLOC`` in ``flow/upt.mk``, commit 19f3e9f), stops if the library
is missing, and records the router's own time and maximum resident size in
``build/upt/droute/router_time.txt``.

The whole route on jemalloc
---------------------------

The release run (record "Release 1.0") routed its own global route on this
allocator at 8 threads, on a machine without a swap file. The router's memory
now falls at the end of every batch, and each batch starts from a few GB:

============  ===============================  ===============================
iteration 0   next pass (C library)            release run (jemalloc)
============  ===============================  ===============================
10%           14.3 GB                          13.8 GB
20%           28.8 GB                          27.7 GB
30%           33.8 GB                          8.6 GB
50%           36.8 GB                          35.1 GB
60%           38.0 GB                          17.9 GB
80%           42.9 GB                          9.8 GB
100%          44.3 GB                          8.0 GB
============  ===============================  ===============================

==========================  =====================  =====================
whole route                 next pass              release run
==========================  =====================  =====================
router's peak               47,574 MB              43,744 MB
machine memory in use       47.9 GB (swap added)   43.8 GB, no swap
iteration 0                 28 min 31 s            19 min 00 s
iteration 1                 29 min 25 s            23 min 06 s
routing in all              1 h 25 min 53 s        1 h 02 min 29 s
violations after it         0                      0
==========================  =====================  =====================

The router's peak is its maximum resident size (``time``: 44,793,760 kB),
reached at the end of a batch in iteration 1, and the machine's memory in
use is the largest of the 30 s samples. That leaves 4.5 GB of the machine's
48.3 GB, about 9%. The memory of one batch, which the allocator cannot
reduce, is now the whole peak: the router holds a quarter of an iteration's
windows at once on this outline, and the installed router offers no setting
for the size of a batch. A larger block, or a route with more violations in
its first iterations, would need that setting or a larger machine.
