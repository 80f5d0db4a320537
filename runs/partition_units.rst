Partition by unit, release 1.1
==============================

Release 1.1 (commit ``9d84c38``) synthesizes the partition to 31,284 cells at
``TAPS = 3``, against the plan's estimate of about 26,000. To see where the
cells are, we synthesized the same sources a second time with the units kept
apart (``make units-cluster``, which sets ``KEEP_UNITS`` for the synthesis
script and runs ``scripts/hierarchy_table.py`` on its log). The sign-off
netlist stays flat. Keeping the units apart stops optimization across their
borders, so the sum of the units (32,538 cells) is 4% above the flat count. The
flops of each correlator part come from the register names of the flat
netlist of the release build (5,444 flops in all).

Cells, flops and area by unit
-----------------------------

Each row counts the unit with everything below it, except
``u_correlator``, which counts only its own logic (the walk, row SRAM access,
prefetch register and the two row SRAMs), since its submodules have rows of
their own. The area includes the SRAMs of the unit.

===============================  ==========================================================================  ======  =====  ===========  ==========
Instance                         Unit                                                                        Cells   Flops  Clock gates  Area (um2)
===============================  ==========================================================================  ======  =====  ===========  ==========
``u_engine``                     engine, with register file, MAC, load/store, fetch, decode and host access  8,497   1,320  15           3,953.4   
``u_correlator``                 correlator control and row SRAM access                                      3,136   393    0            3,437.2   
``u_correlator.u_pipe``          update pipeline U0 to U4, write-back and record builder                     14,305  2,137  0            1,925.5   
``u_correlator.u_record_queue``  record queue, 16 words                                                      1,927   526    0            281.4     
``u_correlator.u_update_queue``  update queue, 4 entries                                                     619     167    0            90.3      
``u_correlator.u_epoch_queue``   epoch queue, 2 entries                                                      737     108    0            97.6      
``u_host``                       host port target and control registers                                      2,021   382    0            261.7     
``u_band_input``                 band-word input and bank fill                                               536     122    0            74.0      
``u_meas_port``                  measurement port                                                            74      1      0            6.7       
``trk_cluster``                  port registers, SRAM banks of the sample buffer                             686     289    0            1,484.2   
all                              sum of the units                                                            32,538  5,445  15           11,612.0  
===============================  ==========================================================================  ======  =====  ===========  ==========

Correlator flops by part
------------------------

Registers are grouped by their name in the flat netlist. A stage's row holds
the registers at that stage's input.

===================================  =====
Correlator part                      Flops
===================================  =====
U0 registers (job and phases)        270  
U1 registers and chip state          454  
U2 registers                         342  
epoch record                         80   
U3 registers                         239  
U4 registers and accumulators        164  
write-back register                  352  
record builder                       236  
prefetch register                    356  
record queue                         526  
update queue                         167  
epoch queue                          108  
walk, host access and other control  37   
correlator in all                    3,331
===================================  =====

Where the cells are
-------------------

Of the 31,284 flat cells, 5,444 are flops, 5,488 are AO32 cells and 6,389
are inverters. An ASAP7 flop has only a QN output, so most flops have an
inverter behind them, and most flops with a load condition have an AO32 in
front of them that holds their value. A flop with a load condition therefore
costs about three cells, and the flops set the cell count more than any
arithmetic does. The correlator holds 3,331 of the flops.

The cuts were chosen from these tables:

* Registers with a load condition in wide groups (record queue words, update
  and epoch queue entries, prefetch register, U0 job registers, chip state,
  U3, accumulators, write-back register, record builder, the load/store
  unit's write buffers) can load through one clock gate per group, as the
  register file already does, in place of a hold multiplexer per bit.
* The record builder holds eight tap words, of which words 3 to 7 are constant
  zero at ``TAPS = 3``.
* The epoch record is copied from U1 to U2 and then into the record registers,
  so it can be taken straight from U1.
* U0 holds three times each rate (66 flops), which U1 can compute on its way
  in.
* The sample word is read in U0 and registered into U2 (64 flops), though the
  SRAM holds its output until the next access, so the word can be read in U1
  and taken from the SRAM's output.
* A forwarded job copies the whole running row into the prefetch register and
  back, though only its rates can differ.
* The row SRAMs' read-modify-writes build two merges and a 256-bit choice of
  the two SRAMs' outputs, where one merge per SRAM serves.

The record queue (16 words), the update queue (four entries) and the register
file (16 x 32 with six read ports) are as the specification states them, and
were not cut.
