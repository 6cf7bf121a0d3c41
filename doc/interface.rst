Piopio-ACB interface
====================

This document specifies what is seen at the ports and registers of ``acb_top`` and of the partition ``acb_link``, in
enough detail to verify the block from. The function behind it is in the Piopio-ACB specification.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``rx_clkN``
     - in
     - 1
     - 
     - recovered clock of link N (0 to 7), 368.64 or 122.88 MHz. The lines of bonded links must be locked to one
       frequency, as CPRI links from one master are. Their phases may differ, and each may wander by up to two cycles
       from its phase at the alignment.
   * - ``rx_rst_nN``
     - in
     - 1
     - async
     - reset of link N's rx domain, active low
   * - ``rx_dataN``
     - in
     - 64
     - ``rx_clkN``
     - decoded word, 950 ps input delay
   * - ``rx_ctrlN``
     - in
     - 8
     - ``rx_clkN``
     - control flag of each byte
   * - ``clk_core``
     - in
     - 1
     - 
     - core clock, 1.0 GHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pool_data``
     - out
     - 256
     - ``clk_core``
     - lane ``s`` in bits ``32s+31:32s``
   * - ``pool_valid``
     - out
     - 1
     - ``clk_core``
     - one beat this cycle
   * - ``pool_mask``
     - out
     - 8
     - ``clk_core``
     - lane ``s`` carries a sample of an active link
   * - ``pool_hyperframe``
     - out
     - 1
     - ``clk_core``
     - this beat is the hyperframe-start beat
   * - ``pool_ready``
     - out
     - 1
     - ``clk_core``
     - credits are counted
   * - ``pool_credit``
     - in
     - 1
     - ``clk_core``
     - one credit for each cycle in which it is high
   * - ``cfg_clk``
     - in
     - 1
     - 
     - register port clock, 100 MHz
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``cfg_clk``
     - request, four-phase
   * - ``reg_write``
     - in
     - 1
     - ``cfg_clk``
     - 1 for a write
   * - ``reg_addr``
     - in
     - 12
     - ``cfg_clk``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``cfg_clk``
     - acknowledge, four-phase
   * - ``reg_error``
     - out
     - 1
     - ``cfg_clk``
     - the access failed, valid with ``reg_ack``
   * - ``reg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - read data, valid with ``reg_ack``
   * - ``test_mode``
     - in
     - 1
     - 
     - test mode, 0 in operation
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, 0 in operation
   * - ``scan_in``
     - in
     - 37
     - 
     - chain inputs: 4k to 4k+3 for link k, 32 to 35 the top's ``clk_core`` chains, 36 its ``cfg_clk`` chain
   * - ``scan_out``
     - out
     - 37
     - 
     - chain outputs, numbered as ``scan_in``

Pool bus
--------

A beat is a cycle with ``pool_valid`` high. Lanes whose ``pool_mask`` bit is low carry zero. ``pool_hyperframe`` is high
on the first beat of each hyperframe. Each beat uses one credit. The bonder counts every cycle in which ``pool_credit`` and
``pool_ready`` are both high; a pulse while ``pool_ready`` is low is ignored. A fall of ``pool_ready`` cancels every credit
given before it. After ``pool_ready`` rises, the fabric must give one credit for each free entry of its buffer at once,
and one more for each entry that it frees later. The fabric must never hold more than 255 credits out; the counter
saturates at 255.

When the scheduler waits only for a credit, the beat appears on ``pool_valid`` six cycles after the cycle in which
``pool_credit`` was high: the credit input register, which the decision uses beside the counter, the decision register
and four edges of the read pipeline.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
     - Clock
   * - ``rx_dataN``, ``rx_ctrlN``
     - 950 ps input delay
     - ``rx_clkN``
   * - ``pool_data``, ``pool_valid``, ``pool_mask``, ``pool_hyperframe``, ``pool_ready``
     - 450 ps output delay
     - ``clk_core``
   * - ``pool_credit``
     - 500 ps input delay
     - ``clk_core``
   * - ``reg_*``
     - 4 ns input and output delay
     - ``cfg_clk``

Every budget counts from the mean clock arrival at the block's registers on that clock, which stands for the fabric's
and the PHY's own matched insertion delay. A partner whose insertion differs from the block's by some amount moves the
budget by that amount, which the chip's timing must cover.

Register port
-------------

An access is a four-phase handshake in ``cfg_clk``. The host drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and
raises ``reg_req``. It keeps them stable until ``reg_ack`` rises, then lowers ``reg_req``, and may start the next access
once ``reg_ack`` has fallen. ``reg_rdata`` and ``reg_error`` are valid while ``reg_ack`` is high. A write has taken
effect when ``reg_ack`` rises. ``reg_error`` is set for an address that maps to nothing, for a write to the inactive
stripe table while a commit is pending, and for an access that meets a core reset.

Addresses ``0x000`` to ``0x0FF`` are the top's registers. Addresses ``0x100`` to ``0x8FF`` reach partition
``reg_addr[11:8] - 1`` at its register ``reg_addr[7:0]``. Higher addresses give ``reg_error``. Reads of an unassigned
address inside a mapped range return zero, and writes there are ignored.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x41434201``
     - identification
   * - ``0x001``
     - ``BOND_LINKS``
     - RW
     - 0
     - ``[7:0]`` links that take part in the bond
   * - ``0x002``
     - ``COMMAND``
     - W, R
     - 0
     - write 1: ``[0]`` realign, ``[1]`` commit; read: ``[0]`` realignment pending, ``[1]`` commit pending
   * - ``0x003``
     - ``ALIGN_RESERVE``
     - RW
     - 0
     - ``[15:0]`` reserve added to the read delay, cycles
   * - ``0x004``
     - ``DELAY_LIMIT``
     - RW
     - 1320
     - ``[15:0]`` largest read delay accepted, cycles
   * - ``0x005``
     - ``ALIGN_STATUS``
     - RO, W1C
     - 0
     - ``[0]`` aligned, set when a collection is accepted and cleared when a realignment or a new alignment by itself starts, ``[1]`` failed, set by a limit or a collection time-out (sticky, write 1 to clear), ``[15:8]`` active links, ``[23:16]`` links that need a realignment, as ``LINK_STATUS[17]``
   * - ``0x006``
     - ``READ_DELAY``
     - RO
     - 0
     - ``[15:0]`` read delay ``D`` in cycles
   * - ``0x007``
     - ``STRIPE_LENGTH``
     - RW
     - 0
     - ``[3:0]`` beats in the table minus one, inactive copy
   * - ``0x008``
     - ``HYPERFRAME_BEATS``
     - RW
     - 0
     - ``[16:0]`` beats a hyperframe, inactive copy, 0 acts as 1
   * - ``0x010 + i``
     - ``LINK_STATUS``
     - RO, W1C
     - 0
     - link ``i``: ``[15:0]`` delay ``d_i``, ``[16]`` active, ``[17]`` needs a realignment (cleared when the link leaves locked, the specification, Loss and readmission), sticky causes of loss (write 1 to clear): ``[20]`` state, ``[21]`` wait limit, ``[22]`` overflow, ``[23]`` blocking
   * - ``0x018 + i``
     - ``WAIT_LIMIT``
     - RW
     - 1000
     - link ``i``: ``[15:0]`` cycles that a beat may wait for its word
   * - ``0x040 + 2b``
     - ``STRIPE_A``
     - RW
     - 0
     - beat ``b``, lanes 0 to 3 of the inactive copy, lane ``s`` in ``[6s+5:6s]``
   * - ``0x041 + 2b``
     - ``STRIPE_B``
     - RW
     - 0
     - beat ``b``, lanes 4 to 7 in ``[6(s-4)+5:6(s-4)]``, ``[31:24]`` links that advance after the beat

A lane field is ``{valid, link[2:0], lane[1:0]}``. Reads of the stripe registers, ``STRIPE_LENGTH`` and
``HYPERFRAME_BEATS`` return the inactive copy. ``COMMAND.commit`` switches the copies at the next hyperframe-start beat
and clears itself then. With ``ALIGN_STATUS.aligned`` clear and no realignment pending it switches at once; while a
realignment is pending it switches at the new alignment's first hyperframe-start beat. ``COMMAND.realign`` clears itself
when the new alignment is accepted, and stays set while collections fail.

Keep ``DELAY_LIMIT`` at or below 1,365 cycles while any link runs at the high rate. A lost link's writes run on while
it is out, and a high-rate link writes a whole buffer of 256 words in about 1,480 cycles, so above that limit a link can
be readmitted (``T - t_j`` up to ``D + 4``) after its hyperframe-start word has been overwritten. Its first hyperframe
then carries wrong samples with ``pool_mask`` high.

Partition registers
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x00``
     - ``CONTROL``
     - RW
     - 0
     - ``[0]`` enable
   * - ``0x01``
     - ``RATE``
     - RW, guarded
     - 0
     - ``[0]`` 1 for the low rate
   * - ``0x02``
     - ``LOSS_THRESHOLD``
     - RW, guarded
     - 2
     - ``[3:0]`` misses that end sync
   * - ``0x03``
     - ``STATUS``
     - RO, W1C
     - 0
     - ``[1:0]`` link state, ``[2]`` enable acknowledged, ``[3]`` pending, ``[4]`` refused (sticky), ``[5]`` eb_overflow (sticky)
   * - ``0x04``
     - ``HYPERFRAMES``
     - RO
     - 0
     - ``[15:0]`` hyperframe words popped, wrapping
   * - ``0x05``
     - ``SYNC_LOSSES``
     - RO
     - 0
     - ``[15:0]`` losses of sync from locked (rx resets are not counted), wrapping
   * - ``0x10 + k``
     - ``CONTAINER``
     - RW, guarded
     - 0
     - entry ``k``: ``[12:0]`` start bit, ``[23:16]`` length in samples, ``[31]`` enable

A guarded register is written only while ``CONTROL.enable`` is 0 and ``STATUS[3:2]`` is 0. Otherwise the write is
refused, the register keeps its value and ``STATUS.refused`` is set; the access itself ends without ``reg_error``.
``STATUS.pending`` is set while ``CONTROL.enable`` or the request held for the rx half differs from the acknowledge.
While the link's rx half is in reset, the request and the acknowledge are held clear, so with ``CONTROL.enable`` at 0
``STATUS[3:2]`` reads 0 even if ``rx_clk`` is stopped.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Side
     - Ports
   * - north
     - ``rx_clk``, ``rx_rst_n``, ``rx_data[63:0]``, ``rx_ctrl[7:0]``
   * - south
     - ``clk_core``, ``rst_core_n``, ``frame_count[23:0]``, ``link_data[63:0]``, ``link_valid``, ``link_hyperframe``,
       ``link_count[1:0]``, ``link_state[1:0]``, ``link_time[23:0]``, ``csr_select``, ``csr_write``, ``csr_addr[7:0]``,
       ``csr_wdata[31:0]``, ``csr_rdata[31:0]``
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``

A csr access is one cycle with ``csr_select`` high, carrying ``csr_write``, ``csr_addr`` and ``csr_wdata``. The
partition acts on it at the next edge, and ``csr_rdata`` holds the read data from the second edge after the select cycle
until the next access. Accesses are at least four cycles apart. After ``rst_core_n`` rises, the first csr access may
come in the fourth ``clk_core`` cycle. An earlier one may be ignored.

Link words appear as described in the specification's core half section: ``link_valid`` for one cycle a word,
``link_count`` of 1 or 2, ``link_hyperframe`` on the first word of a hyperframe, ``link_time`` updated with it and
``link_state`` in the codes hunting ``2'b00``, locked ``2'b01`` and lost ``2'b11``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - SRAM read and a waiting write in one cycle
     - the read has the port; a link is never read in two consecutive cycles, so the write goes the next cycle
   * - Stripe write while a commit is pending
     - refused with ``reg_error``, the copy is unchanged
   * - ``COMMAND.commit`` while a commit is pending
     - merged with it
   * - ``COMMAND.commit`` and ``COMMAND.realign`` in one write
     - both take effect; the switch happens at the first hyperframe-start beat of the new alignment
   * - Guarded partition write while enabled or acknowledged
     - refused, ``STATUS.refused`` set
   * - Loss of a link in the cycle of a beat that reads it
     - the beat is not issued with that link; the next beat goes without it
   * - Two loss causes in one cycle
     - each sets its own sticky bit
   * - W1C write to a sticky bit in the cycle that sets it
     - the bit stays set
   * - ``pool_credit`` in the cycle that a beat takes a credit
     - both are counted

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it does
   * - ``rx_rst_nN``
     - clears link N's rx half and its elastic buffer. The core half shows lost at once, so the top drops the link if it is active. The other links go on. When the reset ends, the enable handshake repeats if ``CONTROL.enable`` is set, and the link relocks and is readmitted as in the specification
   * - ``rst_core_n``
     - clears every core register, the elastic buffers, the deskew buffers, the alignment and the credits. ``pool_ready`` is low until the counter is cleared. An access in progress ends with ``reg_error``, and new register requests wait until the reset ends. The rx halves stop extracting while their enable is withdrawn
   * - ``cfg_rst_n``
     - clears the port registers; ``reg_ack`` is low. A core access already started completes in the core. The core accepts the next request only after it has seen the request low

No port accepts a transfer while the logic behind it is in reset: ``reg_req`` is ignored during either a cfg or a core
reset, ``pool_credit`` while ``pool_ready`` is low, and ``rx_data`` of a link while its rx reset is asserted.
