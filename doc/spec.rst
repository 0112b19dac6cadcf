citadel-sic specification
=========================

citadel-sic is a soft interference canceller for a 16-layer massive-MIMO
uplink. It runs block-Jacobi MMSE parallel interference cancellation: the
16x16 Gram matrix is split into four 4-layer blocks, each block is handled by
one cluster, and an exchange hub turns the clusters' extrinsic LLRs into soft
estimates for the next inner iteration. The engine runs 1 to 4 damped inner
iterations (3 nominal) and is warm-started from the priors of the previous
decoder pass.

The block is built in ASAP7 at 983.04 MHz (1,017 ps), eight times the
122.88 Msps sample rate. It is one of six engines that together serve one
100 MHz carrier at 30 kHz subcarrier spacing.

This document is the specification. The port and register tables are in
the interface description, and the review findings in the design review
table.

Structure
---------

The design has two hardened partitions and a top level.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contents
   * - ``sic_cluster``
     - ``u_cluster0`` (NW, MX), ``u_cluster1`` (SW, MX), ``u_cluster2``
       (NE, MY), ``u_cluster3`` (SE, R180)
     - Gram SRAM pair, matched-filter SRAM, four complex MAC lanes,
       estimate register file, demapper, two configuration banks
   * - ``sic_hub``
     - ``u_hub``
     - priors SRAM pair, warm-start SRAM pair, eight soft-map units with
       damping (two layers each), output select, egress tap
   * - ``sic_top``
     - top
     - ingress demux, sequencer, egress packer, APB register file with
       its synchronizers, port register slices, exchange and command
       stations, reset synchronizers

Cluster ``c`` handles layers ``4c`` to ``4c+3``. All four clusters are one
netlist: a cluster does not know its index, and the top and the hub do
every per-cluster selection.

Rate and schedule
-----------------

A carrier of 273 resource blocks has 3,276 subcarriers and 28,000 symbols
per second, so each of six engines handles 15.3 M subcarrier-symbols per
second, one every 64.3 cycles. We schedule one subcarrier-symbol every 48
cycles at three iterations, which leaves 25% for batch changes and
back-pressure. At K = 1 and K = 2 a subcarrier-symbol takes 32 cycles (at
K = 1 the egress credit of four records sets it), and at K = 4 it takes 64.

Batches
~~~~~~~

A batch is 96 subcarriers (8 resource blocks) of one OFDM symbol. A batch
that the carrier leaves short must be padded to 96 subcarriers by the
sources on ``in_`` and ``prior_``, and the decoder discards the LLRs of the
padding. At 48 cycles a subcarrier the padded rate still leaves 62.7 - 48
cycles a subcarrier to spare.

Batch ``b`` uses Gram bank ``b mod 2``, matched-filter half ``b mod 2`` and
configuration bank ``b mod 2`` in every partition. Batch numbers count from
0 after each core reset.

Slots
~~~~~

A slot is 16 cycles. In every slot each cluster runs one subcarrier through
one iteration, or runs an empty slot.

- Cycles 0 to 11 cancel: the cluster reads one Gram word (column ``j`` of
  its 4x12 off-diagonal block) in each cycle and multiplies it by
  estimate ``j``.
- Cycles 12 to 15 apply the block inverse to the residual of the previous
  slot: the cluster reads one inverse word (column ``k`` of the 4x4
  inverse) in each cycle and multiplies it by residual ``k``.

The slot timer runs freely from the release of the core reset, and the
sequencer issues one slot command every 16 cycles. A slot with no work is
empty. An empty slot still applies the pending inverse, so the last
subcarrier before a gap is not held back.

Work items and groups
~~~~~~~~~~~~~~~~~~~~~

A work item is one subcarrier at one iteration. Four subcarriers are in
flight (D = 4). For iterations ``K`` the items of group ``g`` (subcarriers
``4g`` to ``4g+3``) are issued in this order::

   (4g, 1) (4g+1, 1) (4g+2, 1) (4g+3, 1)
   (4g, 2) ...                 (4g+3, 2)
   ...
   (4g, K) ...                 (4g+3, K)

and the next group follows. Subcarrier ``4g+p`` has position ``p``, which is
also its entry in the cluster's estimate register file. Resource-block
boundaries fall on group boundaries (12 subcarriers are three groups).

The sequencer plans each slot four slots ahead. When it plans slot ``n+4``
it takes the next item if the item may start and otherwise plans an empty
slot, and the sequence then waits. Two rules make an item wait:

- The first item of a group starts only when its batch's four Gram sets are
  loaded, the matched-filter vectors of its four subcarriers are loaded,
  and the priors of its four subcarriers are loaded and soft-mapped.
- An item at the last iteration starts only when the egress has room for
  its record (egress credit, taken when the slot is planned).

Iteration ``k+1`` of a subcarrier therefore starts at least 64 cycles after
iteration ``k``, exactly 64 cycles when nothing waits.

Loop budget
~~~~~~~~~~~

The estimates that iteration ``k`` produces must be in the cluster's
estimate register before iteration ``k+1`` reads them, 64 cycles after the
slot start. The budget is split as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
   * - Slot start (command at the cluster port) to LLR output register
       (``UP_LAT``)
     - 46
   * - LLR output register to estimate register (exchange round trip)
     - 9 (bound 9)
   * - Estimate register load to the next slot start
     - 9 (the first read follows 2 cycles later, so the exchange has 11
       cycles of slack)

``UP_LAT`` is fixed: ``up_valid`` is high at the cluster port exactly 46
cycles after the cycle in which ``cmd_valid`` of that slot was high at the
cluster port. The cluster pipeline uses all 46 cycles. The cluster reads
estimate ``j`` of entry ``cmd_pos`` in cycle ``C+2+j``, so an estimate word
must be at the ``dn_`` port by cycle ``C+1``. The exchange delivers it in
cycle ``C-10`` of the next iteration's slot, 11 cycles early.

Exchange round trip
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Level
   * - 0
     - LLR output register
     - cluster port
   * - 1
     - up station
     - top channel
   * - 2
     - hub input register
     - hub port
   * - 3
     - prior add and tanh lookup
     - hub
   * - 4
     - soft map, stage 1
     - hub
   * - 5
     - soft map, stage 2
     - hub
   * - 6
     - soft map, stage 3, and damping
     - hub
   * - 7
     - output register with the 12-layer select
     - hub port
   * - 8
     - down station
     - top channel
   * - 9
     - estimate register
     - cluster port

The table gives the edges of layers 0 to 7. Layers 8 to 15 share the
soft-map units one cycle later: stage 1 at edge 5, stage 2 at edge 6, and
stage 3 with damping straight into the output register at edge 7. The
round trip is 9 cycles, at the bound. The plan had 8, with the soft map
and damping in two stages. At placement that path took 2.2 ns, so the spare
cycle became a third soft-map stage (see the review table). If ``up_valid``
is high at the cluster ports in cycle ``T``, ``dn_valid`` is high at the hub
port in cycle ``T+7`` and at the cluster ports in cycle ``T+8``, and the
estimate register loads at the end of cycle ``T+8``. The top measures the
round trip of every slot that ran and was not at its last iteration, from
cluster 0's ``up_valid`` to the last of clusters 1 to 3's estimate register
loads (``RT`` register). The bench reads it.

Algorithm and number formats
----------------------------

All arithmetic is two's complement. ``>>>`` is an arithmetic shift right,
which rounds toward minus infinity. ``sat_n(x)`` clamps ``x`` to
``[-2^(n-1), 2^(n-1)-1]``. Products and sums are exact before a shift or a
clamp. The Python reference model is the executable form of this section.

Words
~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Width
     - Contents
   * - Gram word
     - 128
     - field ``i`` (row ``i``, bits ``32i+31:32i``): real ``[31:20]``,
       imaginary ``[19:8]``, both signed, ``|G|^2`` ``[7:0]`` unsigned
   * - Inverse word
     - 128
     - field ``i`` (row ``i``): real ``[31:20]``, imaginary ``[19:8]``,
       LLR scale ``[7:0]`` unsigned
   * - Matched-filter word
     - 128
     - field ``i`` (layer ``4c+i``, bits ``32i+31:32i``): real ``[31:16]``,
       imaginary ``[15:0]``, both signed
   * - Estimate
     - 28
     - mean real ``[27:18]``, mean imaginary ``[17:8]``, both signed,
       variance ``[7:0]`` unsigned
   * - LLR set
     - 36
     - six signed 6-bit LLRs, LLR ``m`` at ``[6m+5:6m]``: ``m`` = 0, 1, 2 are
       bits 0, 1, 2 of the real part, ``m`` = 3, 4, 5 those of the imaginary
       part. 16-QAM leaves ``m`` = 2 and 5 at zero.
   * - LLR word (cluster to hub)
     - 144
     - layer ``4c+i`` at ``[36i+35:36i]``
   * - Estimate word (hub to cluster)
     - 336
     - other layer ``j`` at ``[28j+27:28j]``
   * - Subcarrier record (priors and LLR egress)
     - 576
     - layer ``l`` at ``[36l+35:36l]``; beat ``t`` of 9 carries
       ``[64t+63:64t]``
   * - Estimate record (hub)
     - 448
     - layer ``l`` at ``[28l+27:28l]``, padded to 512 bits (4 words)

The other layers of cluster ``c`` are the 12 layers outside ``4c`` to
``4c+3`` in increasing order, numbered ``j`` = 0 to 11. Gram column ``j``
and estimate ``j`` refer to the same layer.

Symbols are scaled so that the 64-QAM levels per dimension are
``{±1, ±3, ±5, ±7} x 64`` and the 16-QAM levels ``{±1, ±3} x 128``. A
positive LLR favours bit value 0. The bit labels are Gray: bit 0 is 1 for
the negative levels, bit 1 is 1 for the outer levels (±5 and ±7 in 64-QAM,
±3 in 16-QAM), and bit 2 (64-QAM only) is 1 for ±1 and ±7.

Cancellation (cluster, cycles 0 to 11)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For row ``i`` of the cluster, with ``G(i,j)`` from Gram word ``j`` of the
subcarrier's resource block, estimate ``j`` = ``(xr, xi, v)``::

   acc_r(i) = sum_j  Gr(i,j)*xr(j) - Gi(i,j)*xi(j)
   acc_i(i) = sum_j  Gr(i,j)*xi(j) + Gi(i,j)*xr(j)
   q(i)     = sum_j  G2(i,j)*v(j)
   r(i)     = sat_16(z(i) - (acc(i) >>> 7))        per component

``z(i)`` is field ``i`` of the subcarrier's matched-filter word. ``q`` is at
most 780,300 and needs 20 bits.

Block inverse and demapping (cluster, cycles 12 to 15 of the next slot)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``A(i,k)`` from inverse word ``k`` and ``s(i)``, the LLR scale of row
``i``, from field ``i`` of inverse word ``i`` (the other scale fields are
ignored and should be 0)::

   y_r(i) = sum_k  Ar(i,k)*r_r(k) - Ai(i,k)*r_i(k)
   y_i(i) = sum_k  Ar(i,k)*r_i(k) + Ai(i,k)*r_r(k)
   e(i)   = sat_12(y(i) >>> 10)                    per component
   w(i)   = max(0, s(i) - (q(i) >>> 12))

For each component ``e`` (12-bit) of layer ``i``::

   L0 = e
   L1 = 256 - |e|
   L2 = 128 - ||e| - 256|        (64-QAM only, else 0)
   llr_m = sat_6((L_m * w(i)) >>> 10)

The same ``L1`` serves both modulations because the 16-QAM unit is twice
the 64-QAM unit.

Soft map (hub)
~~~~~~~~~~~~~~

The hub adds the priors to the extrinsic LLRs, ``lam_m = ext_m + prior_m``
(7 bits, exact), and maps each layer. The warm start maps the priors alone,
``lam_m = prior_m``. With ``a = min(|lam|, 63)`` and the table
``T[a] = round(127 * tanh(a / 8))`` (an LLR unit is a quarter nat, and no
entry is a rounding tie), each
bit gets ``t_m = sign(lam_m) * T[a]``, from -127 to 127. Per component, with
``t0, t1, t2`` the bits of that component:

64-QAM::

   inner = 256 - t2
   m1    = 512 - ((t1 * inner) >>> 7)
   mean  = (t0 * m1) >>> 8
   e2    = (344064 - 8 * t1 * inner - 512 * t2) >>> 2

16-QAM::

   m1    = 256 - t1
   mean  = (t0 * m1) >>> 7
   e2    = (640 - 4 * t1) << 7

and for both::

   var_c = max(0, e2 - mean*mean)
   v     = min(255, (var_real + var_imag) >>> 10)

A 16-QAM layer ignores ``m`` = 2 and 5. The mean is 10 bits, from -444 to
443, because the shifts round down. A layer with zero priors maps to mean 0
and variance 168 (64-QAM) or 160 (16-QAM), which is the cold start of a
first decoder pass.

Damping (hub)
~~~~~~~~~~~~~

With ``beta`` from 0 to 16, for each of mean real, mean imaginary and
variance::

   x_new = x_old + ((beta * (x_map - x_old)) >>> 4)

``x_old`` is the estimate that the iteration just used.

Iteration sequence
~~~~~~~~~~~~~~~~~~

For one subcarrier of a batch with ``K`` iterations:

1. When its priors arrive, the hub writes the warm start ``X1 = map(prior)``
   into the warm-start store.
2. Iteration 1 runs on ``X1``, which the hub sends before the first slot.
3. After iteration ``k < K`` the hub computes
   ``X(k+1) = damp(X(k), map(ext(k) + prior))``, writes it back in place and
   sends it to the clusters.
4. After iteration ``K`` the clusters' LLRs ``ext(K)`` go to the egress as
   the subcarrier record. The hub writes nothing back.

Configuration
~~~~~~~~~~~~~

A configuration is the modulation of each layer (16-QAM or 64-QAM),
``beta`` and the number of iterations ``K`` (1 to 4). Each partition holds
two configuration banks. Batch ``b`` is bound to bank ``b mod 2`` when the
first beat of its priors reaches the hub: the sequencer then writes the
newest configuration that the APB side has delivered into that bank of
every partition, and the beat waits until the bank has drained (no slot of
batch ``b-2`` is left in any pipeline). The warm start and every slot of
batch ``b`` use that bank. The egress reads no configuration. A configuration written during traffic
therefore takes effect at the first batch whose priors start after the
transfer.

Cluster
-------

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - SRAM
     - Addresses
     - Contents
   * - Gram bank 0 and 1
     - ``16*rb + col``, ``rb`` 0 to 7, ``col`` 0 to 11 Gram columns, 12 to
       15 inverse columns (128 of 256)
     - one Gram set: both blocks of 8 resource blocks
   * - Matched filter
     - ``128*h + sc``, ``h`` the half, ``sc`` 0 to 95 (192 of 256)
     - one word per subcarrier, double-buffered

Every SRAM is a ``fakeram_256x128`` behind the ``sic_sram`` wrapper. Reads
have priority over loads in the same SRAM. A load that meets a read waits in
a one-entry buffer and is written in the next cycle without a read. The
ingress order below guarantees that the buffer is empty whenever a new load
arrives.

Timing path
~~~~~~~~~~~

The Gram read data is captured in a register at the SRAM pins, then copied
into one register for each lane, because the broadcast to four lanes right
after the 218 ps access is the cluster's main timing hazard.

Lanes
~~~~~

Lane ``i`` handles row ``i``: the cancellation of cycles 0 to 11 and the
inverse of cycles 12 to 15 share its multipliers. ``LANES`` is 4. At 3 lanes
a slot takes 22 cycles, a subcarrier-symbol 66 and the chip would need more
engines, so 3 lanes are not built.

Hub
---

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - SRAM
     - Addresses
     - Contents
   * - Priors 0 and 1
     - word ``i`` (0 to 4) of subcarrier ``sc``: ``w = 5*sc + i``, SRAM
       ``w mod 2``, address ``w div 2`` (240 of 256 each)
     - the subcarrier record, padded to 640 bits
   * - Warm start 0 and 1
     - word ``i`` (0 to 3): SRAM ``i mod 2``, address ``2*sc + i div 2``
       (192 of 256 each)
     - the estimate record

Records are padded so that no SRAM word holds two subcarriers, because
``fakeram_256x128`` has no write mask. The priors store holds one batch.
Subcarrier ``sc`` of batch ``b+1`` may be written once the last-iteration
command of subcarrier ``sc`` of batch ``b`` has reached the hub, so
``prior_ready`` follows the reader. The warm-start store follows the same
rule.

Within one slot the exchange makes at most 5 priors reads, 4 warm-start
reads and 4 warm-start writes. The soft-map units serve the exchange in two
cycles of the slot, and map arriving priors in the others.

Sixteen soft-map units would take about 60,000 cells, above the hub's
synthesis limit, so eight units each serve two layers on consecutive
cycles: layers 0 to 7 enter stage 1 at edge 4 and layers 8 to 15 one cycle
later. For layers 8 to 15, stage 3 and damping load the output register
directly, so every layer gets three soft-map stages and the ports keep the
timing of the round-trip table.

A subcarrier's store entries are released by the last-iteration command of
that subcarrier, because that slot reads neither its priors nor its warm
start: ``prior_ready`` may rise from the cycle after that command reaches
the hub. A command never has both a non-last work item and
``cmd_next_first``, since the item after a non-last item of a subcarrier is
the same subcarrier's next iteration.

Top
---

Ingress
~~~~~~~

``in_`` carries bursts, each a header word followed by data words.

.. list-table::
   :header-rows: 1

   * - Burst
     - Header
     - Data words
   * - Gram set for cluster ``c``
     - ``[127:124]`` = 1, ``[121:120]`` = ``c``, other bits 0
     - 128, word ``a`` to address ``a`` of the batch's Gram bank
   * - Matched filter
     - ``[127:124]`` = 2, other bits 0
     - 384, word ``n`` for subcarrier ``n div 4`` of cluster ``n mod 4``

A batch on ``in_`` is the Gram sets of clusters 0, 1, 2 and 3, then the
matched-filter burst. A header that is not the one expected next sets
``ERR.header`` and is dropped. The matched-filter order gives each cluster
at most one word in four cycles, so its load buffer always empties.

``in_ready`` is low at a header while the target is still in use: Gram bank
``b mod 2`` until the first slot after batch ``b-2``'s last item has applied
its inverse, matched-filter half ``b mod 2`` until batch ``b-2``'s last item
has read it. With the last item of batch ``b-2`` in slot ``n``, the half is
released when slot ``n+2`` issues and the Gram bank when slot ``n+3`` issues.
A configuration bank counts as drained when slot ``n+5`` issues, 80 cycles
after the last item's command, which covers the cluster and hub pipelines.
Within a burst ``in_`` takes one word a cycle. The two west
clusters have their own ``wr_`` buses. One shared bus crosses north of the
hub and splits to the two east clusters.

Sequencer
~~~~~~~~~

The sequencer plans slots and issues commands on ``cmd_`` to the clusters
and the hub, with the same number of stations to each, so that all
partitions see a command in the same cycle. It also binds batches to
configuration banks and counts egress credit in records (4 records of 9
beats).

Egress
~~~~~~

The egress holds 4 subcarrier records (36 beats). For each last-iteration
slot it takes the four LLR words from the hub's ``eg_`` tap and sends the
record as 9 beats on ``llr_``, beat 0 first. A record's credit returns when
its last beat leaves.

The free record at the write pointer loads ``eg_data`` in every cycle, and
``eg_valid`` only advances the pointer, so the record enables come from
registers. Credit keeps ``eg_valid`` low while all four records are full.
The beat is chosen by a one-hot register of 36 bits, one bit for each beat
of each record, which rotates on every beat taken. The egress output
therefore carries another record's data while it is not valid, and the LLR
slice passes that on to ``llr_data`` while ``llr_valid`` is low.

Port slices
~~~~~~~~~~~

``in_``, ``prior_`` and ``llr_`` each pass a register slice with a skid
entry beside the pins, so that every partition port faces a top register in
its channel and no partition budget carries a cross-die wire. The priors
pass a second slice beside the hub, after the batch binding gate, so that
the gate does not sit on the wire across the die. ``cfg_`` reaches every
partition through one station, like ``cmd_``, and the hub's ``stat_``
outputs pass one station on the way to the sequencer.

A slot issues in cycle ``C-1``, when the sequencer drives ``cmd_valid``, one
station before the partitions see it in cycle ``C`` (interface description,
section Command timing). At the pins, ``in_ready`` rises at a waiting burst
2 cycles after the releasing slot issues. The pin slice has then already
taken the header and the first data word, so the burst waits at data word 1.
``prior_ready`` rises 4 cycles after the last-iteration command reaches the
hub's ports, or 6 when the hub's record buffer also waits for a soft-map
cycle. At a batch's first priors beat, ``prior_ready`` rises 3 cycles after
the slot that drains the batch's configuration bank issues. The first beat
of a record leaves on ``llr_`` 2 cycles after ``eg_valid``.

Registers and clock crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The APB register file runs on ``pclk``. One toggle handshake carries the
configuration from ``pclk`` to ``clk`` and the status back. The ``pclk``
side starts a transfer whenever the previous one has been acknowledged, so
transfers run continuously: it captures the registers into a snapshot that
does not change until the acknowledge, and toggles the request. The core
side, on a synchronized request edge, loads a marked snapshot as the newest
configuration, captures its status into a snapshot and toggles the
acknowledge. The ``pclk`` side loads the status on the synchronized
acknowledge edge. A transfer takes 3 ``pclk`` cycles.

Resets
------

Each reset is asserted asynchronously and released synchronously by its own
two-flop synchronizer, built from flops with an asynchronous reset that stay
out of the scan chains. Datapath registers have no reset. Control registers
take a synchronous reset, because no ASAP7 scan flop has an asynchronous
one.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Ports closed
     - Effect
   * - ``rst_n``
     - 4 ``clk`` cycles
     - ``in_ready``, ``prior_ready``, ``llr_valid`` low from the edge on
       which it asserts until the reset pipe has released and a
       configuration transfer has arrived (at most 4 ``pclk`` cycles after
       the reset pipe releases, or after ``presetn`` is released if that is
       later),
       ``prior_ready`` and ``llr_valid`` one ``clk`` cycle after
       ``in_ready``
     - core domain: every stream, SRAM content, batch and slot state is
       dropped; configuration banks are empty
   * - ``presetn``
     - 2 ``pclk`` cycles
     - ``pready`` low while asserted and until one ``pclk`` cycle after its
       synchronizer releases
     - APB registers return to their defaults; the engine runs on

``rst_n`` is the reset of the core domain, which the channel-estimation
source and the decoder share. After it every stream restarts at the start
of a batch: the Gram set of cluster 0 on ``in_``, subcarrier 0, beat 0 on
``prior_`` and ``llr_``. A partial burst or record in flight is dropped, and
so are all earlier batches. The synchronized core reset is piped to the
partitions through two stages. Like the synchronizer, they are cleared
asynchronously from ``rst_n`` itself, so that the partitions are in reset
from the edge on which ``rst_n`` asserts, and they release two cycles after
the synchronizer. The last stage is built five times more, once for each
partition, and each copy is placed beside that partition's ``rst_n`` pin,
as the clock trunk has a tap for each partition. All copies release in the
same cycle as the top's own last stage. The stream ports stay closed until the
last stage has released and the first configuration transfer after the
reset has arrived. The east ports (``prior_`` and ``llr_``) are opened by a
registered copy of the enable, which is placed beside the east edge, so
they open one cycle after ``in_``. The copy is cleared asynchronously by the
synchronizer's output, so the east ports close on the same edge. The configuration transfer runs continuously, so the
core always gets the APB registers' configuration again after ``rst_n``
alone.

``presetn`` alone returns the registers to their defaults. Batches that are
already bound keep their banks. The first batch whose priors start after
the first configuration transfer that follows the release is bound to the
defaults, and a batch bound earlier keeps the configuration that the core
last received.

The handshake recovers from a reset on either side in mid-transfer. The
``pclk`` side marks each snapshot that it sends out of reset, and clears
the mark on the same edge as the request toggle, so a request edge made by
``presetn`` always carries the mark clear. The core acknowledges such an
edge but neither takes its configuration nor opens the stream ports on it.
When the two resets overlap, in either order, the ports therefore open only
once ``presetn`` has been released and a transfer started after the release
has arrived, and batch 0 runs on the defaults. A transfer lost to a core reset
is followed by the next one. The core's status snapshot clears with
``rst_n``, so the acknowledge that the core adopts when it leaves reset
delivers a record count of 0, ``RT`` 0 and no error.

Scan
----

``scan_en`` selects shift. Each partition has four chains and the top four
(three on ``clk``, one on ``pclk``). Chains never mix clocks, so no lockup
latches are needed. No chain ends on a synchronizer's first stage, and the
synchronizers' asynchronous-reset flops are not scanned. Top ``scan_in`` and
``scan_out`` bits 0 to 3 are the top's chains, 4 to 7 the hub's and
``8+4c`` to ``11+4c`` cluster ``c``'s. In ``shift`` mode both clocks run at
100 MHz. The bits of the top, of the hub and of ``u_cluster0`` and
``u_cluster2`` are on the north edge, those of ``u_cluster1`` and
``u_cluster3`` on the south edge, each partition's bits above or below it.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
   * - ``clk``
     - 1.017 ns
     - 10 ns
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

Timing is closed at SS, 0.63 V, 100 C with 5% OCV, hold also at FF.
Uncertainty is 30 ps for setup and 8 ps for hold.

.. list-table::
   :header-rows: 1

   * - Interface
     - Input and output delay
   * - ``in_``
     - 410 ps (abutted neighbour)
   * - ``prior_``, ``llr_``
     - 510 ps (decoder across a channel)
   * - APB
     - 4.5 ns each way

Partition ports are registered on both sides. Their budgets start at half
the period each way and are tuned from placed timing, and flat timing
across both levels checks them.

Floorplan
---------

The die is a rectangle 1.4 times as wide as it is high. Ingress pins are on
the west edge, priors and LLR pins on the east edge, APB and both clocks on
the north edge. A square keep-out for the chip's droop detector and process
monitor, one sixth of the die width on a side, is centred 40% of the width
from the west edge and 35% of the height from the north edge. It holds no
cells and no M1 to M7 routing, with a 2 um halo.

::

   north: APB, clk, pclk
   +-----------------------------------------------------------+
   |              APB regs, sequencer    (routing band)        |
   |  u_cluster0 |  . . . .            +-------+ u_cluster2 |s |
   |  NW, MX     | keep-out            | u_hub | NE, MY     |l |
   |             |  (+2 um)            |       |            |i | east:
   |-------------+---------------------|       |------------|c | priors,
   | ingress  |  u_cluster1            |       | u_cluster3 |e | LLRs
   | pocket   |  SW, MX                +--eg_--+ SE, R180   |s |
   |                                   egress packer          |
   +-----------------------------------------------------------+
   west: ingress

- All four clusters use one abstract with every signal pin in one window
  on its east edge (in R0) toward its south end, on M4 at every second
  track (66 um).
- The hub's exchange groups of ``u_cluster1`` to ``u_cluster3`` lie on M4
  straight across the channel from the cluster's own ``up_`` and ``dn_``
  pins, bit for bit. In hub coordinates the ``up`` and ``dn`` groups start
  at 48.39 and 63.27 um for ``u_cluster1`` (west edge) and ``u_cluster3``
  (east edge), in descending order, and the ``dn`` and ``up`` groups of
  ``u_cluster2`` at 148.42 and 181.93 um. The priors sit at 116 um on the
  east edge, facing the channel between the east clusters, and the
  command, configuration and scan pins at 150 um on the west edge. When the
  groups were squeezed into 26 um at the hub's mid-height, every bus jogged
  along its channel, and the top's global route overflowed there (run
  route10).
- ``u_cluster0`` keeps to the NW corner in MX, so its window stands at its
  north end. Its bus runs east above the keep-out to the top of the hub's
  west edge (hub-local 213 to 240 um, on M4 and M6), instead of through the
  gap south of the keep-out. It is the cluster farthest from the hub, and
  its stations set the exchange wire length.
- ``u_cluster1`` sits one channel from the hub below the keep-out, which
  leaves a pocket at the SW corner for the ingress demux.
- The hub stands between the keep-out and the east clusters, with its
  priors SRAM pair at one end, its warm-start pair at the other and the
  soft-map datapath between its west and east pin edges. It stops about
  64 um short of the north and south edges, and those two bands carry every
  east-west top route (the shared ``wr_`` bus, ``cmd_``, ``cfg_``, the
  clock) with their repeaters. A net with pins on both sides of the hub, or
  on both sides of the keep-out within its height, is driven across by a
  buffer in the nearer band or gap.
- The hub's ``eg_`` tap leaves on its south edge, on M5 under the south
  SRAM pair and on M3 and M5 east of it, and the egress packer stands in the
  band below the hub. The ``llr_`` pins sit on the east edge below the hub's
  south edge, and the ``prior_`` and ``llr_`` slices in a strip about 16 um
  wide along the east edge.
- Channels between partitions are at most 12 um wide. The exchange
  stations are placed freely. Those of ``u_cluster1`` to ``u_cluster3`` come
  to lie in the channel beside the cluster's pin window, and those of
  ``u_cluster0`` above the keep-out. The APB register
  file and the sequencer sit above the keep-out near the north pins.

Inside a partition, M1 to M4 are blocked over an SRAM and M5 runs north to
south, so no route crosses an SRAM from west to east. An SRAM in the middle
of the core therefore splits the logic. In the cluster's first routing
trial the lane nets on both sides of a middle Gram bank could not be routed
(run route1), so every cluster SRAM now stands against an edge. The two
Gram SRAMs are stacked on the west edge and face the lanes, and the
matched-filter SRAM stands at the north end of the east edge, above the pin
window. The hub's warm-start pair and priors pair stand back to back at its
south and north ends, and the soft-map datapath crosses between them.

Signal layers are M1 to M5 in the cluster, M1 to M6 in the hub and M1 to M7
at the top. M8 and M9 carry power only.

First-cut sizes
~~~~~~~~~~~~~~~

These are the planned figures at 0.12 um2 a cell. The sizes from
synthesis follow in the next table.

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
   * - Cluster
     - 2,760 um2 of cells + 3 x 1,404 um2 SRAM at 54% = 12,900 um2,
       about 99 x 130 um
   * - Hub
     - 2,160 um2 + 4 x 1,404 um2 at 46% = 16,900 um2, about 69 x 245 um
   * - Die
     - about 406 x 290 um
   * - Keep-out
     - 67.7 um square + 2 um halo
   * - Pins
     - cluster about 670 on a 130 um edge (M4); hub about 2,630 on two
       245 um edges (M4, M6)

Sizes from synthesis
~~~~~~~~~~~~~~~~~~~~

The trial synthesis came out well above the planned cell counts, and the
locked cell counts were then set from it: each level's synthesized count at
RTL freeze, rounded up, replaces the planned estimate, and the size limit is
1.5 times that. The
cluster's four complex lanes take about 6,800 cells each and its estimate
register file about 7,000. The hub's eight soft-map units take about 6,000
each. The outlines follow from the cell area of the first full pass (run
route2) and the SRAMs at the utilization targets, and were fixed at RTL
freeze. The cluster is taller than planned, because its two Gram SRAMs
stand stacked on its west edge. The top's die then follows from the
binding row east of the keep-out::

   W = (2 + 2 x 12 + hub width + cluster width + 16) / (1 - 0.40 - 1/12)

.. list-table::
   :header-rows: 1

   * - Item
     - Synthesized cells
     - Outline (um)
   * - Cluster
     - 41,494 (plan 23,000; locked 42,000, size limit 63,000)
     - 104.3 x 179.3, core 102.1 x 175.0 at 54%
   * - Hub
     - 68,072 in run route2, 65,187 from commit 58d5d69 (plan 18,000;
       locked 66,000, size limit 99,000, in place of 36,000 and 54,000 from
       the plan)
     - 125.4 x 244.1, core 123.2 x 239.8 at 46%
   * - Top logic
     - 21,887 (plan 12,000; locked 22,000, size limit 33,000)
     - 
   * - Die
     - 
     - 526.2 x 375.8

Clock and power
---------------

``clk`` enters at the north edge above the hub. The top tree runs down the
channels on both sides of the hub to the stations and the other top
registers. Each partition's clock pin is then hung on the level of the top
tree whose arrival lies the partition's own insertion delay (from the
``max_clock_tree_path`` arc of its timing model) ahead of the mean arrival
at the top's registers. Left to the tree builder, which balances against
the same arcs, the top's registers came 500 ps apart. Inside a partition
the SRAM clock pins are taken off the tree builder's macro tree and joined
to the register tree next to each SRAM.

Each partition's grid ends on its top signal layer with its supply pins
there. The top joins them from the layer above and runs an M7, M8 and M9
mesh. The bumps reach the partitions through M8 and M9, so their straps are
1.9 um wide on a 6 um pitch, close to the deck's 2 um width limit. IR
drop is analysed with feed points on M9 at a 50 um bump pitch. The 3%
static IR budget is shared: 2.4% at the top and 0.6% inside each
partition, with 1.5 mW for each SRAM.

Threshold voltages: LVT first (flops and clock buffers), RVT where slack
allows, SLVT only by repair, at most 32% of cells at every level. The top's
placement and tree repairs may use SLVT. After routing, each partition's
ECO stage first repairs pins over the slew limit on the extracted routed
database with buffers, legalizes only the new cells and routes only the
nets that changed; a partition with no pin over the limit is left as
routed. It then swaps the cells on paths that miss setup at SS for their
SLVT twins. In the kit's LEFs the twins differ only in the threshold
implant, so no wire moves and the routed database needs no new routing. A
swap that pulls hold under 2 ps at FF is taken back. The driver of a pin
over the slew limit at SS is swapped as well, and kept. The top's ECO stage
repairs slews, hold and the skew of its port registers, routes the top
again, then repairs slews and hold once more on the extracted result and
routes only the nets that changed.
