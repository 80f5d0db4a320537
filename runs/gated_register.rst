Gated register module
=====================

The repeated-code report of release 1.2 listed the per-entry block of the
record, update and epoch queues, a clock gate behind the wrapper with
``scan_en`` and a register on its gated clock, nine lines each. The register
file's 15 registers had the same block. All four now use one module,
``trk_gated_register`` (``rtl/common``), with the register named ``stored``
and the gate ``u_gate`` as before, one level further down
(``g_entry[i].u_entry``, ``g_register[i].u_register``). The function, the
flops and the clock gates are unchanged.

Synthesis of the partition before and after gives the same 26,626 cells
(26,619 standard cells and 7 SRAMs). The two netlists differ only in register names: the extra
hierarchy level, and the epoch queue's 72 flops, which were ``sample_time``
and are now ``stored``. The layout up to detailed routing came out the same as
release 1.2's (32,752 cells and 286,561 um of wire after detailed routing).

Equivalence
-----------

``make equiv-revision-cluster`` (default ``REV=3564097``, release 1.2)
synthesizes the partition of that commit with today's script and proves its
netlist equal to today's with the equivalence checker. Registers are not
paired by name, so the renamed ones are matched by their logic, and
``scan_en`` is held at 0. On commit b38d353 it passed in 58 s (run
``gated_register``)::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
  with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

The same job on a bad candidate, with the D input of bit 5 of the record
queue's entry 3 joined to bit 6, gave no proof, and the target fails on it::

  Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

Named reset (``core_rst_n``, four cycles), the job searched for its full 589 s
and again ended with exit 2. The checker did not find a trace for this fault,
so the target shows a bad netlist only as a missing proof, never as a pass.

The repeated-code report of the change now lists only the six-line
instantiation of the module in the queues, and a shape match of the record
and update queues' pointer registers, which differ in width and in the record
queue's discard.
