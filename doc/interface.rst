Tabla-EQ interface
==================

Tabla-EQ is seen from outside through its sample and LLR ports, its register
port, the TAP and the scan pins. This document gives every port and register,
the register port's protocol and the outcome wherever two requests can meet.
The design itself is described in ``plan.rst``.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 1.35 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - west
     - register port clock, 250 MHz
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - west
     - register port reset, active low
   * - ``tck``, ``tms``, ``tdi``
     - in
     - 1
     - ``tck``
     - west
     - TAP
   * - ``trst_n``
     - in
     - 1
     - async
     - west
     - TAP reset, active low
   * - ``tdo``
     - out
     - 1
     - ``tck``
     - west
     - TAP data out, changes on the falling edge of ``tck``
   * - ``reg_req``, ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - west
     - request, write
   * - ``reg_addr``
     - in
     - 12
     - ``reg_clk``
     - west
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - west
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - west
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - west
     - read data, valid while ``reg_ack`` is high after a read
   * - ``smp_bN_data``
     - in
     - 32
     - ``clk``
     - north, over ``u_bandN``
     - two complex samples of band N
   * - ``smp_bN_valid``
     - in
     - 1
     - ``clk``
     - north, over ``u_bandN``
     - a symbol in this cycle
   * - ``llr_bN_data``
     - out
     - 24
     - ``clk``
     - south, under ``u_bandN``
     - six 4-bit LLRs of band N
   * - ``llr_bN_valid``
     - out
     - 1
     - ``clk``
     - south, under ``u_bandN``
     - LLRs valid
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - west
     - scan shift enable, test mode (clock gates open)
   * - ``scan_in``
     - in
     - 9
     - ``clk``, ``reg_clk``
     - west
     - chain inputs, chains 0 to 7 on ``clk``, 8 on ``reg_clk``
   * - ``scan_out``
     - out
     - 9
     - ``clk``, ``reg_clk``
     - west
     - chain outputs

Samples: ``smp_bN_data[15:0]`` is the earlier sample of the symbol and
``[31:16]`` the later one. In each, bits 7:0 are I and 15:8 are Q, each
8-bit two's complement. LLRs: ``llr_bN_data`` holds, from bit 0 up, LLR0,
LLR1 and LLR2 of the I rail, then LLR0, LLR1 and LLR2 of the Q rail, each a
4-bit two's complement value, positive for a zero bit. At 16-QAM both LLR2
fields are zero. ``llr_bN_valid`` is high for every valid symbol once the
band has resumed after acquisition, and low during acquisition and reset. A
step command other than ``RESUME`` that reaches a live band ends its output
5 cycles after the command reaches the partition's input pin (Pipeline
latencies), so a symbol that entered fewer than 7 cycles before it gets no
LLR. A ``RESUME`` that reaches a live band leaves its output running, ends
decision-directed mode as code 0 does, and starts the window count again from
the symbol that entered 9 cycles before it.
The LLRs of a symbol leave a fixed number of cycles after its samples enter;
the latency is given under Pipeline latencies below. The sample and LLR ports
of the top connect straight to the partition's pins, whose boundary registers
are the port registers.

Register port
-------------

The register port is a four-phase request/acknowledge port in ``reg_clk``.
The master sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
``reg_req``, and holds all four until it sees ``reg_ack`` high. Read data is
valid on ``reg_rdata`` while ``reg_ack`` is high. The master then lowers
``reg_req``, and the port lowers ``reg_ack``. A new request may be raised
once ``reg_ack`` is low. Every access, top register or band register, is
acknowledged exactly once. An access to an unmapped address is acknowledged,
reads zero and writes nothing.

Counted from the ``reg_clk`` edge that raises ``reg_req`` to the edge that
raises ``reg_ack``, a top register access and a band register write take 6
cycles, and a band register read takes 8 to 10, since it waits for the
spine's round trip (under 30 core cycles). The master sees ``reg_ack`` high
one edge later, at the 7th edge or the 9th to 11th. A band register write is
acknowledged once it is on the spine, and every later access sees it.

Register map
~~~~~~~~~~~~

``reg_addr[11:8]`` selects the block: 0 is the top, 1 to 6 are bands 0 to 5,
and ``reg_addr[7:0]`` is the register within it. Bits outside a register's
listed fields (``MODE[31:7]``, for example) read zero and ignore writes.

.. list-table:: Top registers (``reg_addr[11:8] = 0``)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 0x7AB1E006
     - constant
   * - 0x001
     - ``ACQ_START``
     - WO
     -
     - [5:0] bands to start, [8] one band at a time (1) or all together (0)
   * - 0x002
     - ``ACQ_STATUS``
     - RO
     - 0
     - [5:0] acquiring, [13:8] acquired, [21:16] loss of input
   * - 0x003
     - ``LOCK_STATUS``
     - RO
     - 0
     - [5:0] locked, [13:8] decision-directed (the last command sent to the
       band, so it follows the locked bit by a cycle or more)
   * - 0x004
     - ``LOCK_THRESH``
     - RW
     - 0x00002000
     - [31:0] window sum below which a band locks
   * - 0x005
     - ``UNLOCK_THRESH``
     - RW
     - 0x00004000
     - [31:0] window sum above which a locked band unlocks, on the second
       live window in a row above it (release 1.3)
   * - 0x006
     - ``BIST_CTRL``
     - RW
     - 0
     - write [0] = 1 starts BIST; read [0] busy, [1] done, [2] any fail
       (done and fail are those of the last finished run, and hold no result
       while busy is 1)
   * - 0x007
     - ``BIST_FAIL``
     - RO
     - 0
     - [11:0] fail flag of SRAM k of band b at bit 2b + k, of the last
       finished run (no result while busy is 1)
   * - 0x010 + b
     - ``MSE_Bb``
     - RO
     - 0
     - [31:0] last live window sum of band b (b = 0 to 5)

``ACQ_START`` starts each named band that is not acquiring. A band that is
acquiring ignores the start. Starting a band clears its acquired, locked,
decision-directed and loss-of-input bits. A band is acquired once it has
resumed, or has ended its capture with loss of input (its loss bit then
set). In one-band-at-a-time mode the sequencer runs the named bands from
band 0 up, each after the previous one has finished. A band named in such a
start is acquiring from the write on, and a loss of input while it waits for
its turn is not reported.

.. list-table:: Band registers (``reg_addr[11:8] = b + 1``)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``MODE``
     - RW
     - 0
     - [0] 16-QAM, [2:1] passes per trial minus one, [3] step hold, [5:4]
       quadrant, [6] short trials (test)
   * - 0x01
     - ``STATUS``
     - RO
     - 0
     - [2:0] step, [4:3] best set, [5] loss of input, [6] decision-directed, [7] live
   * - 0x02
     - ``COST0``
     - RO
     - 0
     - cost of the trial of set 0
   * - 0x03
     - ``COST1``
     - RO
     - 0
     - cost of the trial of set 1
   * - 0x04
     - ``COST2``
     - RO
     - 0
     - cost of the trial of set 2
   * - 0x05
     - ``WINDOW``
     - RO
     - 0
     - last window sum, live or not
   * - 0x10 + 8s + k
     - ``START_s_k``
     - RW
     - see below
     - starting set s (0 to 2), tap k: [15:0] I, [31:16] Q
   * - 0x30 + k
     - ``TAP_k``
     - RO
     - 0
     - live tap k: [15:0] I, [31:16] Q

``MODE.step_hold`` and ``MODE.short_trials`` are test bits for the power
virus. With short trials set, a trial pauses its replay after every 128
symbols, waits 20 cycles for the pipeline to drain, and restarts from its
starting set (taps, loop and smoother), so the adaptation never settles. The
costs of such trials mean nothing.

Taps k at or above ``NUM_TAPS`` read zero and ignore writes. The starting sets
reset to a single tap of gain one (4096) at the centre position
``NUM_TAPS / 2`` for set 0, at the position one earlier for set 1, and at the
position one later for set 2. The step field of ``STATUS`` is 0 idle, 1
capture, 2 trial, 3 load, 4 live. It returns to 0 when a step ends, and
after ``RESUME`` it stays 4 until the next step command. The loss bit is set
by a capture that ends with loss of input and by a loss of input in live
mode, and is cleared by the next ``CAPTURE`` and by reset.

Collisions
~~~~~~~~~~

- A write to a starting set during acquisition lands at once. A trial loads
  its set in the cycle after its drain, so the write counts if the band has
  taken it before that cycle, and otherwise counts from the next acquisition.
- A write to ``MODE`` during acquisition lands at once. The number of passes
  is taken when a trial loads its set, in the cycle after its drain, not at
  the command. The quadrant acts at once.
- The constellation bit of ``MODE`` must be changed only while the band has
  no input in flight. A change acts on each pipeline stage as it lands, so
  symbols in the pipeline at that time are sliced, corrected and demapped
  with different orders.
- A write to ``LOCK_THRESH`` or ``UNLOCK_THRESH`` counts from the next window
  sum that arrives. A window already judged over the old unlock threshold
  stays the first of two, so a band can unlock on the first window judged
  against the new one.
- The sequencer and the register port never write the same band register:
  the sequencer sends acquisition commands on their own message type, and
  the register port reaches only the registers above.
- ``ACQ_START`` for a band that is acquiring is ignored for that band.
- Both the TAP and the register port can start BIST. A start while BIST is
  busy is ignored, so two starts that meet give one run.
- An acquisition must not be started while BIST runs. The collars hold the
  SRAMs, so the capture stores nothing, the trials replay the BIST patterns,
  and the band still reports acquired.
- A core reset neither repeats nor loses an access. An access that the
  core has acknowledged when the reset reaches it keeps that acknowledge
  through the reset until the port drops its request, so the master sees
  ``reg_ack`` once, before the core leaves the drain (about 21 ns after
  ``rst_n`` falls for a 3-cycle reset), and the access is not done again.
  The reset undoes such a write: a threshold reads its reset value and a
  BIST start leaves BIST idle. Any other access that is waiting or in
  progress while ``rst_n`` is low, or during the 24-cycle drain after it,
  is done after the drain and acknowledged then. Either way a read returns
  the register's value, and how long the master holds ``reg_req`` after
  ``reg_ack`` does not matter.
- An acquisition-done message, a window sum, a loss-of-input message and a
  read reply of different bands can meet on the westbound spine. Traffic from
  the east goes first, and each stage queues its own band's messages (one
  slot per kind) until a free cycle, so none is lost.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register, captured as
0001. ``trst_n`` low puts it in Test-Logic-Reset at once.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - 0001 (after reset)
     - 32-bit ID 0x07AB10AF
   * - ``BIST``
     - 1000
     - 14 bits: captures {fail[11:0], done, busy}; an update with bit 0 high
       starts BIST
   * - ``BYPASS``
     - 1111 and every other code
     - one bit, captures 0

The BIST register captures the status through two ``tck`` synchronizer
stages, one a bit. A Capture-DR reached straight from the Update-DR that
starts BIST (through Select-DR alone) can still read busy 0 with the
previous run's done and fail, so at least one other TAP state must lie
between that Update-DR and a capture that is to show the run. A start while
the core is in reset or its drain is served after the drain, and a start
that the core took before a core reset is not run again after it. The
controller changes busy alone: at a start busy rises two core cycles
before done and fail clear, and at the end done rises with the final fail
vector two cycles before busy falls. A core reset clears done at once and fail two cycles later. A
capture that meets a change therefore reads either state, busy 1 or done 0,
and fail counts only when done reads 1 and busy 0.

Band partition ports
--------------------

Every functional port of ``eq_band`` is registered inside the partition at
the boundary, and the top registers them again in its spine stage. Clock and
scan ports are not registered.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - south
     - core clock
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset, active low
   * - ``smp_data``, ``smp_valid``
     - in
     - 32, 1
     - north
     - samples, as at the top
   * - ``llr_data``, ``llr_valid``
     - out
     - 24, 1
     - south
     - LLRs, as at the top
   * - ``cfg_valid``, ``cfg_we``
     - in
     - 1, 1
     - south
     - register request for this band
   * - ``cfg_addr``, ``cfg_wdata``
     - in
     - 8, 32
     - south
     - register address and write data
   * - ``acq_valid``, ``acq_cmd``
     - in
     - 1, 3
     - south
     - acquisition command
   * - ``sts_valid``, ``sts_kind``, ``sts_data``
     - out
     - 1, 3, 32
     - south
     - status message
   * - ``bist_en``
     - in
     - 1
     - south
     - collars take the SRAMs
   * - ``bist_valid``, ``bist_we``, ``bist_data``
     - in
     - 1, 1, 1
     - south
     - March operation, write, pattern bit
   * - ``bist_addr``
     - in
     - 8
     - south
     - March address
   * - ``bist_clear``
     - in
     - 1
     - south
     - clears the fail flags
   * - ``bist_fail``
     - out
     - 2
     - south
     - sticky fail flag of SRAM 0 and SRAM 1
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - south
     - scan
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - south
     - chain ends

A read request returns one ``sts_kind`` 0 message with the data a fixed
number of cycles after the request (see Pipeline latencies). Writes send
nothing.

.. list-table:: ``acq_cmd``
   :header-rows: 1

   * - Code
     - Command
   * - 1
     - ``CAPTURE``
   * - 2, 3, 4
     - ``REPLAY`` of set 0, 1, 2
   * - 5
     - ``LOAD_BEST``
   * - 6
     - ``RESUME``
   * - 7
     - decision-directed on; code 0 switches it off

A step command (1 to 6) that reaches the partition while a step runs is
ignored. Decision-directed on and off act at any time, during a trial too.

.. list-table:: ``sts_kind``
   :header-rows: 1

   * - Kind
     - Message
     - ``sts_data``
   * - 0
     - read reply
     - register value
   * - 1
     - step done
     - [2:0] the ``acq_cmd`` that finished, [3] loss of input, [5:4] best set
       so far
   * - 2
     - window sum, not live
     - sum
   * - 3
     - window sum, live
     - sum
   * - 4
     - loss of input in live mode
     - valid symbols in the 1,024-cycle window

A BIST operation writes the pattern (all zeros or all ones) to ``bist_addr``
of both SRAMs when ``bist_we`` is high, and otherwise reads it and compares
the word with the pattern one cycle later.

Spine
-----

The spine is a chain of ``eq_spine_stage`` registers in the channel, one
beside each band. The eastbound bus carries one message per cycle and the
BIST operation:

.. list-table:: Eastbound bus
   :header-rows: 1

   * - Field
     - Bits
   * - valid
     - 1
   * - type (0 register, 1 acquisition)
     - 1
   * - band
     - 3
   * - write
     - 1
   * - address
     - 8
   * - data (acquisition command in [2:0])
     - 32
   * - BIST enable, valid, write, pattern, clear
     - 5
   * - BIST address
     - 8
   * - core reset, one stage per band
     - 1

Stage b takes a message addressed to band b off the bus and drives that
band's ``cfg_`` or ``acq_`` port. BIST fields go to every band.

The westbound bus carries a valid bit, the band, the kind and 32 bits of data
(39 bits), and a 12-bit BIST fail vector, to which each stage adds its band's
two flags. Passing traffic goes first. A stage holds one message of each kind
from its own band and sends the oldest kind first (read reply, step done,
loss of input, window sum) in a cycle when nothing passes.

Pipeline latencies
------------------

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles of ``clk``
   * - ``smp_valid`` at the partition's input pin to ``llr_valid`` at its
       output pin (live mode)
     - 11
   * - step command other than ``RESUME`` on ``acq_cmd`` at the partition's
       input pin to the end of ``llr_valid``
     - 5
   * - ``cfg_valid`` at the partition's input pin to the read reply's
       ``sts_valid`` at its output pin
     - 3
   * - BIST operation at the partition's input pin to ``bist_fail``
     - 4
   * - ``bist_clear`` at the partition's input pin to the cleared
       ``bist_fail``
     - 3

The sample and LLR ports of the top connect straight to the partition's pins,
so the first figure also holds from ``smp_bN_valid`` to ``llr_bN_valid``.
