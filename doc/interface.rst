citadel-sic interface
=====================

This is what is seen at the ports and registers of ``sic_top`` and of its
two partitions. The algorithm, the word formats and the schedule are in the
specification. All port names are those of the RTL.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 983.04 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     - 
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``in_valid``, ``in_ready``, ``in_data``
     - in, out, in
     - 1, 1, 128
     - ``clk``
     - ingress bursts from channel estimation
   * - ``prior_valid``, ``prior_ready``, ``prior_data``
     - in, out, in
     - 1, 1, 64
     - ``clk``
     - priors from the decoder, 9 beats a subcarrier
   * - ``llr_valid``, ``llr_ready``, ``llr_data``
     - out, in, out
     - 1, 1, 64
     - ``clk``
     - extrinsic LLRs to the decoder, 9 beats a subcarrier
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``
     - in
     - 1, 1, 1, 12, 32
     - ``pclk``
     - APB3 request
   * - ``prdata``, ``pready``, ``pslverr``
     - out
     - 32, 1, 1
     - ``pclk``
     - APB3 response
   * - ``scan_en``
     - in
     - 1
     - 
     - shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24, 24
     - both
     - chains: bits 0 to 2 top ``clk``, 3 top ``pclk``, 4 to 7 hub,
       ``8+4c`` to ``11+4c`` cluster ``c``

A transfer on a valid/ready port takes place on a rising ``clk`` edge at
which both are high. ``in_valid`` and ``prior_valid`` may be raised without
waiting for ready, and a raised valid with its data must be held until the
transfer. ``llr_valid`` behaves the same way toward the decoder.
``llr_data`` carries no meaning while ``llr_valid`` is low.

Streams
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stream
     - Order
   * - ``in_``
     - per batch: Gram set of cluster 0, 1, 2, 3, then the matched-filter
       burst; each burst a header word then its data words
   * - ``prior_``
     - per batch: subcarrier 0 to 95, beats 0 to 8 of the subcarrier
       record (beat ``t`` = record bits ``64t+63:64t``)
   * - ``llr_``
     - per batch: subcarrier 0 to 95, beats 0 to 8 of the record of
       extrinsic LLRs from the last iteration

Every batch is 96 subcarriers. A short batch is padded by the sources, and
the decoder drops the padding's LLRs.

A header must equal the expected 128-bit word exactly, zero bits included.
While a header waits for its target, the slice beside the pins takes the
header and one more word before ``in_ready`` falls at the pin.

Registers
---------

Registers are 32 bits wide at byte addresses, and take no wait state. An
address that is not listed reads 0, ignores writes and answers with
``pslverr`` high.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Default
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 0x53494301
     - identification
   * - 0x004
     - ``ITER``
     - RW
     - 3
     - ``[2:0]`` inner iterations K; a written word of 0 stores 1, a written
       word above 4 stores 4
   * - 0x008
     - ``DAMP``
     - RW
     - 8
     - ``[4:0]`` damping factor beta in sixteenths; a written word above 16
       stores 16
   * - 0x00C
     - ``MOD``
     - RW
     - 0
     - ``[15:0]`` bit ``l`` is 1 for 64-QAM on layer ``l``, 0 for 16-QAM
   * - 0x010
     - ``STATUS``
     - RO
     - 0
     - ``[0]`` the core held a configuration when the latest transfer was
       taken (0 for one transfer after ``rst_n``); ``[31:16]`` subcarrier
       records whose last beat has left on ``llr_``, modulo 65,536
   * - 0x014
     - ``ERR``
     - W1C
     - 0
     - ``[0]`` an unexpected ingress header was dropped; ``[1]`` an LLR word
       that the schedule expected did not reach the hub
   * - 0x018
     - ``RT``
     - RO
     - 0
     - ``[7:0]`` exchange round trip of the latest measured slot, in
       ``clk`` cycles; a slot that ran and was not at its last iteration is
       measured when cluster 0's ``up_valid`` arrives in the cycle that the
       schedule expects

Unused bits read 0. A write to a read-only register is ignored and answers
with ``pslverr`` low. A write of one to an ``ERR`` bit clears it at once.
``STATUS``, ``ERR`` and ``RT`` are sampled in the core by the continuous
configuration transfer, so a reading shows the core's state of at most 7
``pclk`` cycles before the access completes. The record count in ``STATUS``
restarts at 0 with ``rst_n``, and ``RT`` reads 0 until a slot has been
measured since the last core reset. While ``rst_n`` is asserted, the count
and ``RT`` either keep the values of the last transfer before it or read 0,
and ``ERR`` keeps its bits. The record count itself counts a record two
``clk`` cycles after its last beat is taken on ``llr_``, and a core reset in
either cycle clears the count anyway.

Partition ports
---------------

Every partition port is registered inside the partition, and faces a top
register (a station or a unit's output register) in the channel.

``sic_cluster``
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock; synchronous reset, active low, from the top's reset pipe
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan
   * - ``cmd_valid``
     - in
     - 1
     - high for one cycle at the start of every slot
   * - ``cmd_run``
     - in
     - 1
     - the slot carries a work item
   * - ``cmd_pos``
     - in
     - 2
     - estimate entry of the item (position in its group)
   * - ``cmd_sc``, ``cmd_rb``
     - in
     - 7, 3
     - subcarrier in the batch and its resource block (``sc div 12``)
   * - ``cmd_bank``
     - in
     - 1
     - Gram bank and matched-filter half of the item's batch
   * - ``cmd_inv_run``
     - in
     - 1
     - the previous slot ran, so its inverse is pending
   * - ``cmd_inv_bank``, ``cmd_inv_rb``
     - in
     - 1, 3
     - Gram bank, configuration bank and resource block of the pending
       inverse
   * - ``wr_valid``, ``wr_sel``, ``wr_addr``, ``wr_data``
     - in
     - 1, 2, 8, 128
     - SRAM load: ``wr_sel`` 0 Gram bank 0, 1 Gram bank 1, 2 matched filter
   * - ``dn_valid``, ``dn_pos``, ``dn_data``
     - in
     - 1, 2, 336
     - estimate word for entry ``dn_pos``
   * - ``up_valid``, ``up_data``
     - out
     - 1, 144
     - LLR word of a slot that ran, ``UP_LAT`` = 46 cycles after its
       ``cmd_valid``
   * - ``cfg_valid``, ``cfg_bank``, ``cfg_mod``
     - in
     - 1, 1, 4
     - configuration bank write: modulation of the cluster's four layers

``sic_hub``
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - as the cluster
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan
   * - ``cmd_valid``, ``cmd_run``, ``cmd_pos``, ``cmd_sc``, ``cmd_bank``
     - in
     - 1, 1, 2, 7, 1
     - as the cluster, for slot ``n``
   * - ``cmd_last``
     - in
     - 1
     - the item is at its last iteration
   * - ``cmd_next_first``, ``cmd_next_sc``
     - in
     - 1, 7
     - slot ``n+4`` is iteration 1 of subcarrier ``cmd_next_sc``; ``cmd_pos``
       is then the position of slot ``n+4``, the entry that the warm start
       goes to
   * - ``up0_valid`` to ``up3_valid``, ``up0_data`` to ``up3_data``
     - in
     - 1, 144 each
     - LLR words of clusters 0 to 3
   * - ``dn0_valid`` to ``dn3_valid``, ``dn0_pos`` to ``dn3_pos``,
       ``dn0_data`` to ``dn3_data``
     - out
     - 1, 2, 336 each
     - estimate words for clusters 0 to 3
   * - ``prior_valid``, ``prior_ready``, ``prior_data``
     - in, out, in
     - 1, 1, 64
     - priors beats
   * - ``eg_valid``, ``eg_data``
     - out
     - 1, 576
     - LLR record of a last-iteration slot, for the egress
   * - ``stat_prior_count``
     - out
     - 8
     - subcarriers whose priors are stored and soft-mapped, since reset,
       modulo 256
   * - ``stat_exch_err``
     - out
     - 1
     - one-cycle pulse: an LLR word that the schedule expected was missing
   * - ``cfg_valid``, ``cfg_bank``, ``cfg_mod``, ``cfg_beta``
     - in
     - 1, 1, 16, 5
     - configuration bank write

Command timing
~~~~~~~~~~~~~~

``cmd_valid`` is high in the same cycle ``C`` at all five partitions, once
every 16 cycles. For a slot that ran, ``up_valid`` is high at every cluster
port in cycle ``T = C + 46``. The hub takes the LLR words in cycle ``T+1``
and drives ``dn*_valid`` in cycle ``T+7``, both for a slot that ran and was
not at its last iteration (damped estimates for entry ``cmd_pos``) and for a
slot with ``cmd_next_first`` (the warm start of ``cmd_next_sc`` for entry
``cmd_pos``). ``eg_valid`` follows in cycle ``T+3`` for a slot that ran at
its last iteration.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - SRAM read and load in the same cycle, same SRAM
     - the read goes first; the load waits in a one-entry buffer and is
       written in the next cycle without a read. Loads are written in
       arrival order, and ``wr_sel`` = 3 is ignored
   * - A Gram set for bank ``X`` and the last inverse read of bank ``X``
     - ``in_ready`` stays low at the Gram set header until the slot after
       the previous user's last item has read its inverse
   * - Matched-filter burst and the previous user of the half
     - ``in_ready`` stays low at the header until the previous user's last
       item has read its vector
   * - New priors for subcarrier ``sc`` and the reader of the old ones
     - ``prior_ready`` stays low until the last-iteration command of ``sc``
       in the running batch has reached the hub
   * - Hub SRAM or soft-map units wanted by the exchange and by an arriving
       priors record in the same cycle
     - the exchange goes first; the record is written and mapped in free
       cycles, and ``prior_ready`` stays low while a complete record waits
   * - First priors beat of a batch and a configuration bank still in use
     - the beat waits until the bank has drained, then the newest delivered
       configuration is written into the bank and the beat is taken
   * - APB configuration write during traffic
     - the write lands in the register at once, reaches the core with the
       next transfer and is bound to the first batch whose priors start
       after that
   * - APB write to a register in the cycle in which the snapshot is taken
     - the snapshot holds the old value; the new one goes with the next
       transfer
   * - Last-iteration item and a full egress
     - the item waits and an empty slot is issued; it starts when a record
       has left
   * - ``ERR`` write-one-to-clear and a new error in the same transfer
     - the new error sets the bit
   * - Reset of one domain during a transfer
     - the handshake recovers, and the core is configured again within two
       transfers; a transfer in flight when ``rst_n`` releases is lost, and
       the core takes the next one; a request edge made by ``presetn`` is
       acknowledged, but the core keeps its configuration and its ports stay
       closed if they were
   * - APB access in the first ``pclk`` cycle after ``presetn`` releases
     - ``STATUS``, ``ERR`` and ``RT`` read 0, because the core's status
       returns only with the first acknowledge after the release, at least
       two ``pclk`` edges later
