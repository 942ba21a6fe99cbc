.. ====================================================================
.. 022_netlist_simulations.rst: BIST and scan on the final netlists
.. ====================================================================

###############################################
Run 022: memory BIST and scan on final netlists
###############################################

1 Runs
======

The memory BIST and scan shift checks of the project ran on the final
netlists of runs 017 (engine) and 018 (top), written from their routed
databases, in ``make project-checks``. The project checks document
gives the method and pass condition of each (sections 3 and 5). The simulator ran each netlist from X with
the kit's cell models and the SRAM models, without timing.

2 Results
=========

The table gives the runs and what each read.

=============================  ==========================================  ======
Run                            Result                                      Status
=============================  ==========================================  ======
scan shift, engine netlist     4 chains of 665 flops, no mismatch          pass
scan shift, top and engines    36 chains of 621 to 665 flops, no mismatch  pass
BIST, engine, clean            done 1, fail 0 after 1,282 cycles           pass
BIST, engine, stuck bit 9      done 1, fail 1 after 1,282 cycles, for      pass
                               each of its four macros in turn
BIST, top, all 32 SRAMs        done 0xFF, fail 0x00, rejected 0 after      pass
                               1,286 cycles, read through the TAP
BIST, top, stuck bit 9 in      done 0xFF, fail 0x20 (engine 5 alone),      pass
engine 5's ``u_bank1``         one macro model reporting the stuck bit
=============================  ==========================================  ======

The lines of the top's runs were::

    check: bist done ff fail 00 rejected 0 running 0 after 1286 cycles, fail expected 00
    check_top_bist_tb.dut.g_engine[5].u_engine.u_bank1.u_macro: data bit 9 stuck at 0
    check: bist done ff fail 20 rejected 0 running 0 after 1286 cycles, fail expected 20
    PASS: 36 chains shifted, lengths 621 to 665

The top's BIST takes four clk edges more than the engine's: three
through the start's synchronizer and one through the sequencer.

3 Unchecked
===========

The runs have no cell or wire delays, so they show the netlists'
function, not their timing. The top's BIST is started once from reset;
refused starts and a TAP reset during BIST are left to the RTL
testbench. The scan check shifts the chains and does not capture.
