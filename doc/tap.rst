TAP and memory BIST
===================

The expander's production test is reached through an IEEE Std 1149.1 test access port on ``tap_tck``, ``tap_trst_n``, ``tap_tms``, ``tap_tdi`` and ``tap_tdo``. The TAP starts the March C- memory BIST, reads its result, and sets the mode of the core wrapper. The BIST controller runs in the core clock domain at 800 MHz and tests all 13 SRAM macros in parallel, each through its own wrapper with a multiplexer on the macro inputs and a comparator on its outputs.

TAP controller
--------------

The controller has the standard 16 states and a 4-bit instruction register. We follow IEEE Std 1149.1 with these choices:

- ``tap_trst_n`` resets the state machine, the instruction register, the wrapper mode and the BIST start level asynchronously, with no synchronizer. The TAP therefore resets with ``tap_tck`` stopped and follows TMS from the first rising edge after the release.
- Capture-IR loads ``0001``.
- The instruction and the wrapper mode are updated on the rising edge of TCK that leaves Update-IR, and the BIST start level on the rising edge that leaves Update-DR. This is half a TCK cycle later than the falling edge that the standard names.
- In Test-Logic-Reset the instruction is IDCODE, the wrapper is functional and the BIST start level is low. They are set on the edge that enters the state.
- TDO changes on the falling edge of TCK and comes from a flop. It is low outside Shift-IR and Shift-DR, since the port has no tri-state driver.

``tap_trst_n`` must be asserted at power-up, because the BIST start level and the wrapper mode are known only after it.

Instruction map
---------------

The table is complete for the RTL of version 1.1. The hand-off's TAP
sequences take every code and register length from it, and ``make
test-handoff`` stops when a code or the IDCODE differs from the RTL package.
The instruction register is 4 bits long, and all registers shift least
significant bit first.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
     - Length
     - Action
   * - ``0001``
     - IDCODE
     - device identification
     - 32
     - Captures ``0x20001001``. Selected in Test-Logic-Reset.
   * - ``0100``
     - BIST_CONTROL
     - BIST start level
     - 1
     - Capture-DR loads the present level. Update-DR writes the level, and a change from 0 to 1 starts a run.
   * - ``0101``
     - BIST_STATUS
     - BIST status
     - 16
     - Capture-DR loads the status below. Update-DR has no effect.
   * - ``1000``
     - WRAPPER_INTEST
     - bypass
     - 1
     - Update-IR sets the wrapper to internal test.
   * - ``1001``
     - WRAPPER_EXTEST
     - bypass
     - 1
     - Update-IR sets the wrapper to external test.
   * - ``1010``
     - WRAPPER_FUNCTIONAL
     - bypass
     - 1
     - Update-IR sets the wrapper to functional mode.
   * - ``1111`` and every other code
     - BYPASS
     - bypass
     - 1
     - Capture-DR loads 0.

The IDCODE of block version 1.1 has version 2 (release 1.0 had version 1), part number ``0x0001`` and a manufacturer field of zero, which chip integration replaces with its own code.

The wrapper mode stays set until another wrapper instruction is loaded, the controller enters Test-Logic-Reset or ``tap_trst_n`` is asserted. IDCODE, BYPASS and the two BIST instructions leave it unchanged, so BIST can be run and read while the wrapper is in a test mode.

Core wrapper
------------

Every functional port bit (launch, release, dispatch, retire and APB) has a wrapper cell, 849 in all. A cell is a flop that always loads the functional signal, and a multiplexer that passes either the signal or the flop.

.. list-table::
   :header-rows: 1

   * - Mode
     - Input cells
     - Output cells
   * - functional
     - pass the port to the core
     - pass the core to the port
   * - internal test
     - drive the core from the flop
     - pass the core to the port
   * - external test
     - pass the port to the core
     - drive the port from the flop

In a test mode the input cells capture the ports and the output cells capture the core outputs. The cells are clocked from the core and APB clocks through clock gates that run only in a wrapper test mode or while ``scan_en`` is high, and they shift through the 24 scan chains.

Memory BIST
-----------

The controller applies March C- with solid backgrounds to every macro at once, one operation a cycle:

1. Ascending, write 0.
2. Ascending, read 0 and write 1.
3. Ascending, read 1 and write 0.
4. Descending, read 0 and write 1.
5. Descending, read 1 and write 0.
6. Ascending, read 0.

The address runs over the 256 rows of the descriptor store. The 64x64 register files take part only in rows 0 to 63 and ignore the operations on the other rows. A read is compared in the next cycle, when the row is on the macro outputs, against the background of that read (every bit 0 or every bit 1). A mismatch sets the macro's sticky fail bit, which is cleared at the start of the next run.

.. list-table::
   :header-rows: 1

   * - Run length
     - Core cycles
     - At 800 MHz
   * - operations
     - 2,560
     - 3.200 us
   * - ``running`` high
     - 2,562
     - 3.203 us
   * - start level in the core to ``done``
     - 2,565
     - 3.206 us

The run ends two cycles after the last operation, because the last read is compared one cycle after it and sets its fail bit a cycle later. The start level passes a two-flop synchronizer and an edge detector in the core, which add the other three cycles.

While a run is in progress and after it, the functional core is held in reset. ``launch_ready``, ``dispatchK_valid`` and ``release_valid`` stay low, retire notices are discarded and counted, and the records that were in flight are dropped. The hold is released only by the next core reset (``rst_n``), because the shader arrays are reset with the core. A retire notice for a group dispatched before the run would otherwise meet a new record in a reused slot.

Running BIST through the TAP
----------------------------

1. Load BIST_CONTROL and shift a 1-bit data register of 0, then of 1. The run starts at the Update-DR of the second scan. The first scan can be left out when the level is known to be low, as after Test-Logic-Reset.
2. Wait at least 200 TCK cycles at 50 MHz in Run-Test/Idle, or poll BIST_STATUS until ``done`` is 1.
3. Load BIST_STATUS and shift 16 bits. The macros passed when ``done`` and ``pass`` are 1. Otherwise the fail bits name the failing macros.

The run needs 2,565 core cycles after the start level reaches the core, and
``done`` then takes up to three TCK edges to reach the status register. With
one core cycle for the start level to be seen, that is 3.27 us or 163.4 TCK
cycles at 50 MHz. The wait of 200 cycles (4.0 us) adds 20 % and rounds up to
tens. The core reset must have ended before the start, and ``scan_mode`` and
``scan_en`` must be low.

The production test notes give this sequence as an SVF file with the expected
TDO, and the gate-level BIST check applies the same steps.

.. list-table:: BIST_STATUS data register
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 0
     - running
     - a run is in progress
   * - 1
     - done
     - the last run started since the core reset has finished (a new run
       clears done, pass and the fail bits)
   * - 2
     - pass
     - no fail bit is set (0 while ``done`` is 0)
   * - 15:3
     - fail
     - bit 3 + n is fail bit n of the table below (0 while ``done`` is 0)

``running`` and ``done`` cross into the TCK domain through two-flop synchronizers. ``pass`` and the fail bits are captured only while the synchronized ``done`` is high, because they are stable only then.

Reading the result over APB
---------------------------

``REG_BIST_STATUS`` (offset ``0x040``) holds the same result: ``running`` in bit 0, ``done`` in bit 1, ``pass`` in bit 2 and the 13 fail bits in bits 28:16. ``pass`` and the fail bits read 0 while ``done`` is 0.

Fail bits
---------

Each macro has one fail bit. The instance paths are below the top level ``expander``, and each wrapper holds its macro as ``u_macro``.

.. list-table::
   :header-rows: 1

   * - Fail bit
     - BIST_STATUS bit
     - APB bit
     - Macro
     - Wrapper instance
   * - 0
     - 3
     - 16
     - descriptor store
     - ``u_store``
   * - 1
     - 4
     - 17
     - dispatch buffer 0, bits 63:0
     - ``g_buffer_ram[0].g_half[0].u_ram``
   * - 2
     - 5
     - 18
     - dispatch buffer 0, bits 127:64
     - ``g_buffer_ram[0].g_half[1].u_ram``
   * - 3
     - 6
     - 19
     - dispatch buffer 1, bits 63:0
     - ``g_buffer_ram[1].g_half[0].u_ram``
   * - 4
     - 7
     - 20
     - dispatch buffer 1, bits 127:64
     - ``g_buffer_ram[1].g_half[1].u_ram``
   * - 5
     - 8
     - 21
     - dispatch buffer 2, bits 63:0
     - ``g_buffer_ram[2].g_half[0].u_ram``
   * - 6
     - 9
     - 22
     - dispatch buffer 2, bits 127:64
     - ``g_buffer_ram[2].g_half[1].u_ram``
   * - 7
     - 10
     - 23
     - dispatch buffer 3, bits 63:0
     - ``g_buffer_ram[3].g_half[0].u_ram``
   * - 8
     - 11
     - 24
     - dispatch buffer 3, bits 127:64
     - ``g_buffer_ram[3].g_half[1].u_ram``
   * - 9
     - 12
     - 25
     - refcount bank 0
     - ``g_bank_ram[0].u_ram``
   * - 10
     - 13
     - 26
     - refcount bank 1
     - ``g_bank_ram[1].u_ram``
   * - 11
     - 14
     - 27
     - refcount bank 2
     - ``g_bank_ram[2].u_ram``
   * - 12
     - 15
     - 28
     - refcount bank 3
     - ``g_bank_ram[3].u_ram``

Resets and collisions
---------------------

- A start edge while a run is in progress is ignored. To run again, the level is written 0 and then 1 after ``done``.
- A start level that is already high when the core reset ends starts nothing. It must be written 0 and then 1.
- A core reset during a run stops it and clears ``running``, ``done``, ``pass``, the fail bits and the hold on the functional core.
- A TAP reset (``tap_trst_n`` or Test-Logic-Reset) during a run lowers the start level, which starts nothing. The run finishes and its result stays readable through the TAP and over APB.
- The result stays readable until the next core reset or the next run.
