Overflow assertion armed at the first reset
===========================================

The random power-up runs of the testbench (``tests/bench/run.sh``, 290 runs from Verilator's random start states)
failed at eight seeds of the RTL frozen at commit ``1530091``: 43, 47, 84, 96, 97, 130, 181 and 200. Each log held
one error at one of the first three ``clk`` edges, before the core's internal reset had arrived::

    %Error: cre_stream_fifo.sv:88: Assertion failed in cre_tb.dut.u_synth.u_residual_fifo: cre_stream_fifo overflow

The assertion in ``rtl/cre_stream_fifo.sv`` was qualified only by the FIFO's reset input, which is the core's
internal reset and holds its own power-up value until edge ``E + 3``. A random count equal to the depth with a
random write then reads as an overflow, though the FIFO has not yet been reset and no beat is lost. Every check
of the testbench passed in all eight runs after the reset.

The fix arms the assertion at the first cycle in which the FIFO sees its reset (``check_armed``, inside the
``ifndef SYNTHESIS`` block). It changes no logic: synthesis of the changed RTL into a separate folder
(``make synth BUILD=/var/cache/cre/synthcheck``) gave a netlist byte for byte equal to the signed-off one, so the
layouts, the ECO round and every sign-off figure stand. After the fix all 290 random starts, the ten testbench
runs in Verilator and in the four-state simulator, and the bad-residual run pass (``tests/bench/run.sh``: 25
passed, 0 failed), and the random runs now fail on any error at any time, before the reset included.
