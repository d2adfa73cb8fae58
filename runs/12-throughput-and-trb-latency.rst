12 Throughput against read latency, and TRB reads under contention
===================================================================

The specification asks for 400 MB/s on each of the four streams at a fabric
read latency of 1 us, and for a TRB read within five cycles without
contention. Sign-off measures both at those points only. This run measured
how much latency the streams can take before they drop below 400 MB/s, and
what a TRB read costs when every walker reads at once and fills write the
same bank. The RTL is that of run 10 and was not changed. The netlist is the
final routed one of run 10.

Commands
--------

All at commit 1e52d84, with the simulator on 4 threads and the build folder
emptied first::

   make bench-latency
   make check-trb-contention-rtl check-trb-contention-rtl-bad
   make check-trb-contention-netlist NETLIST=/var/cache/xhc_build/xhc_engine/final/xhc_engine.v

``bench-latency`` builds the bench once and runs its workload at each read
latency of ``BENCH_LATENCIES`` (30, 60, 90, 120, 150, 180 and 240 cycles by
default), then bisects between the last point above 400 MB/s and the first
below it. Any run that fails, ends without ``BENCH PASS``, lacks a stream's
rate or reports a latency other than the one asked for fails the target. It
took 9 s for 13 runs. The contended TRB check took 2 s on the RTL and 6 s on
the netlist.

Rates against read latency
--------------------------

::

        us  cycles  port 0 OUT   port 0 IN  port 1 OUT   port 1 IN  slowest
     0.250      30         459         462         459         462      459
     0.500      60         447         458         447         464      447
     0.750      90         462         461         462         461      461
     1.000     120         460         461         460         461      460
     1.250     150         460         460         460         460      460
     1.500     180         461         461         461         461      461
     1.750     210         462         459         462         460      459  refinement
     1.875     225         461         459         461         459      459  refinement
     1.933     232         458         458         458         458      458  refinement
     1.967     236         450         459         450         459      450  refinement
     1.983     238         444         460         444         460      444  refinement
     1.992     239         393         464         393         462      393  refinement
     2.000     240         381         462         381         462      381
   the slowest stream falls below 400 MB/s at 239 cycles (1.992 us)

The figure at 1 us is sign-off's 460 MB/s. We also built the bench in
Verilator with the options that sign-off uses and ran it at 30, 60, 120,
235, 239, 240 and 300 cycles. It gave the same rates at every point, 345 MB/s
at 300 cycles among them. At 480 cycles the simulator alone gave 313 MB/s.

To find the cause we bound a scratch probe module (not kept) to port 0's OUT
engine and buffer, over core cycles 20,000 to 50,000:

.. list-table::
   :header-rows: 1

   * - Read latency, cycles
     - Waiting for room
     - Words reserved, mean
     - Words written, mean
     - Link side idle, link cycles
   * - 120
     - 85.2%
     - 253
     - 248
     - 2,090
   * - 200
     - 85.1%
     - 253
     - 248
     - 2,039
   * - 235
     - not probed
     - 259
     - 242
     - not probed
   * - 240
     - 86.8%
     - 312
     - 190
     - 8,911
   * - 300
     - 85.5%
     - 326
     - 174
     - 10,868

The burst generator waits for room in the OUT buffer at every latency, so
the buffer sets the pace. It holds exactly two packets of 1024 bytes (32
lines), and a packet reaches the link side only once complete. The last line
of the next packet can be reserved only when the link starts the current
packet, and it must arrive before the link has sent the current one, 256
words at 8 ns or 246 core cycles. Up to about 235 cycles that holds, and the
buffer splits about evenly between words written and words reserved. Past
it, fewer words are written, the next packet is not complete when the link
finishes the current one, and the link side stands idle.

Scratch copies of the OUT engine (not kept) that count less room support
this. With one word less, which costs a whole line since a line is reserved
whole, the rate was 372 to 396 MB/s at every latency from 30 to 220 cycles,
so at full rate the buffer has no line to spare. With 16 and 32 words less
the knee moved down, to between 210 and 220 cycles and between 200 and 210
cycles.

``rvalid`` waits for ``rready`` in about half the cycles at every latency,
1 us included, because the staging empties one word a cycle while the fabric
answers a beat a cycle. That is the staging doing its job at full rate, not a
limit. The staging's count of beats due reached 128 at most, and the
generator stood idle for want of a packet in 0.9% of cycles at 1 us and 1.4%
at 2 us. So neither the 6-beat staging, the reads in flight nor the TRB
fetches limit the rate. At 60 cycles ``rvalid`` waited for ``rready`` in
16,421 cycles against 15,453 at 30 cycles, and 270 words were reserved
against 254, which points to the two ports' lines meeting on R in a worse
phase. We did not look further, since the rate stays at 447 MB/s.

TRB reads under contention
--------------------------

RTL and netlist gave the same 522 reads, read for read (the per-read lines
of the two logs are identical), and so did a Verilator build of the bench on
the RTL::

   walker 0: 120 reads, 45 contended, worst 13 cycles
   walker 1: 130 reads, 42 contended, worst 14 cycles
   walker 2: 141 reads, 48 contended, worst 15 cycles
   walker 3: 131 reads, 36 contended, worst 13 cycles
   latency  5 cycles: 351 reads
   latency  6 cycles: 40 reads
   latency  7 cycles: 28 reads
   latency  8 cycles: 20 reads
   latency  9 cycles: 45 reads
   latency 10 cycles: 18 reads
   latency 11 cycles: 6 reads
   latency 12 cycles: 9 reads
   latency 13 cycles: 3 reads
   latency 14 cycles: 1 reads
   latency 15 cycles: 1 reads
   requests at once: 2 walkers in 173 cycles
   requests at once: 3 walkers in 42 cycles
   requests at once: 4 walkers in 11 cycles
   contended reads 171: 144 behind a fill in their bank, 87 behind other walkers
   TRB CONTENTION PASS: worst 15 cycles over 522 reads of 4 walkers, 171 contended, each within 5 + F + 3(B + 1) (/var/cache/xhc_build/xhc_engine/final/xhc_engine.v)

The worst read::

   walker 2 read 77: ring 1 TRB 8, requested in cycle 2657, waited 10 (fill 8 in 1 runs, other walkers 2), latency 15 cycles

It waited for two lines written back to back into its bank and then for two
other walkers. The longest fill run seen is 8 cycles. One read waited for
all three other walkers and no fill, and took 8 cycles, the bound without a
fill. Every uncontended read took 5 cycles. The bad input, in which a fill
holds back both banks, was refused with ``error: walker 2 waited in cycle
429 with its bank free and no grant``.

Not checked
-----------

- The sweep ran on the RTL only, and at the default seed.
- The contended check ran on the RTL and the final netlist, not on the
  synthesized or placed one.
- A scratch copy of the cache with a fixed-priority arbiter also passed the
  contended check. The walkers' reads are at least 7 cycles apart, so no
  walker can be passed twice between fills, and the bench cannot tell the
  round-robin order from a fixed one.
- The contended latency has no fixed bound, because fills keep priority for
  as long as they come. We measured fill runs of up to 8 cycles with
  fetches answered in 16 to 23 cycles. With the specified 1 us the fetches
  of several walkers could return closer together, and we have not
  measured that case.
