M1: the mutant survivors of S4
==============================

S4 caught 28 of the 30 mutants drawn over all modules. We looked at both survivors
and found that neither can change an output of the block, so no test can catch them.
They survive because the sign-off proof that replaces such mutants works on the whole
design with a CPU limit of 20 s, and gave no answer for either. We therefore added no
run and changed no test for them. We proved each one equivalent on its own module and
ran every bench run on a copy of the RTL with each mutation.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutation
     - Why no output changes
   * - ``rtl/sfb_bins.sv:81``
     - ``u_bins.bank_1_q`` inverted for its one reader, ``bank_2_q``
     - Every frame is written to the other bank and read back from that same bank.
       The two banks are identical, both are empty after a reset, and a word is put
       on a lane only while its filled flag is set. The only state that differs is
       the reset value of ``bank_2_q``, which is read only together with
       ``write_2_q`` or ``last_2_q``, and both load in the same cycle as it.
   * - ``rtl/sfb_loops.sv:133``
     - ``error_sum_s2[13]`` stuck at 1 at pin A of the comparison
       ``error_sum_s2 < 25'(MIN24)`` only
     - A 25-bit signed value is below -2\ :sup:`23` exactly when its bits 24 and 23
       are 1 and 0. No lower bit can change the result of the comparison.

Proofs
------

The loops mutation was applied to ``sfb_loops`` as the sign-off command elaborates it
(pin A, bit 13 of the ``$lt`` cell tied to 1) and compared with the module in Yosys
(``equiv_make``, ``equiv_simple``, ``equiv_induct``)::

    Found 2462 $equiv cells in equiv:
      Of those cells 2462 are proven and 0 are unproven.
      Equivalence successfully proven!

With bit 23 tied to 1 instead, the same script ends with
``ERROR: Found 24 unproven $equiv cells``.

The bins mutation needs a sequential proof. We built a miter of ``sfb_bins``, as the
sign-off command elaborates it, against the same module with the inverter on
``bank_1_q``. The kit's clock gate was modelled as a latch and an AND gate, every order
of clock edges was allowed (``clk2fflogic``) and the start was all zeros. ABC's ``dprove`` left it
undecided after 504 s, and ``pdr`` on the reduced miter that it wrote proved it::

    Verification of invariant with 4483 clauses was successful.  Time =     0.64 sec
    Property proved.  Time =   688.48 sec

A second miter cuts the rotator to a free input shared by both copies and takes the
clock gates as write enables on one clock. ``dprove`` proves it in 88 s
(``Networks are equivalent``). The same miter with ``read_bank_q`` alone inverted fails
in frame 4, so the setup can see a real bank fault.

Scratch runs
------------

Each copy holds the RTL of ``d7ec2c4`` and the testbench of this run. It was built in
Verilator with the sign-off command's options and the kit's cell and SRAM models, and
run with every plusargs entry of the design description.

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Runs passed
   * - unchanged
     - none
     - 11 of 11
   * - bins mutant
     - ``bank_2_q <= !bank_1_q;``
     - 11 of 11
   * - loops mutant
     - ``else if ((error_sum_s2 | 25'sh2000) < 25'(MIN24))``
     - 11 of 11

Sign-off run M1
---------------

M1 is ``signoff run signoff/sfb.toml --only bench,coverage,mutants --out
/var/cache/sfb-work/verif/so1`` on the RTL of ``d7ec2c4`` with this run's testbench.
It took 4.4 minutes::

    PASS  bench        18 of 18 items passed, 27 s
    PASS  coverage     136 of 136 items passed, 34 s
    PASS  mutants      2 of 2 items passed, 263 s
            note: survivor 2 (all): rtl/sfb_bins.sv:81: u_bins.bank_1_q inverted
            note: survivor 7 (all): rtl/sfb_loops.sv:133: u_carrier_path.u_loops.error_sum_s2[13] stuck at 1 in 'error_sum_s2 < 25'(MIN24)', in the logic of u_carrier_path.u_loops.error_s2 (Yosys's $lt, pin A, bit 13 of 25)

.. list-table::
   :header-rows: 1

   * - Figure
     - S4
     - M1
   * - Bench runs passed
     - 11 of 11
     - 11 of 11
   * - Line and branch coverage
     - 99.7 % and 99.3 %
     - 99.7 % and 99.3 %
   * - Mutants over all modules
     - 28 of 30 (93.3 %)
     - 28 of 30 (93.3 %), the same two survivors
   * - Mutants in control logic
     - passed
     - 20 of 20 (100 %)

With the packed ``enable_q`` of ``d7ec2c4`` the draw gave the same two survivors.
Both will survive every sign-off run with this draw, within the bar of 26 of 30.
Gate-level simulation was not run for M1.
