Function runs: bench, coverage and mutants
==========================================

The top-level testbench runs eight times (``+test=`` workload, config, diagonal,
static, moving, rows126, power, resets) against the model's expected files. All
eight pass on the RTL in 18 to 25 s of simulation together. The workload run gives
2,018 fps with 8 lanes a slice (252 fps a lane) and a latency of 13 cycles.
Coverage of lines and branches passes (sign-off run ``top_mutants``).

The mutant checks draw 30 mutants over all modules (26 must be caught) and 20 in
control logic (14). Each survivor was traced to its cause, and a test was added
where the change can reach a port:

=====================  ===============  ===============  ==========================================
Level and run          All modules      Control          Change between the runs
=====================  ===============  ===============  ==========================================
Top, first             24 of 30         passed           none
Top, second            25 of 30         15 of 20         S6 capture after a stopped ``tck`` (17)
Slice, first           23 of 30         19 of 20         none
Slice, second          25 of 30         19 of 20         up-and-left scene across rows 126 and 127
                                                         (10); survivor 9 proved equivalent
=====================  ===============  ===============  ==========================================

The survivors that remain change no port in any run, for the reasons given in their
rows of ``signoff/pending``: redundant clamps on data used only with its clamped
valid, map writes that a first window always overwrites, a March background
inverted in write and compare alike, a count bus read only with its valid, and
matcher fetch and edge conditions that the fixed read schedule never reaches. Both
levels stay one mutant short of the bar, so both rows stay open.

The diagonal scene was also changed to move a cell row a frame, so that the R1 run
checks vectors of moving diagonal content: a copy of the RTL whose reversed slices
rank shifts in arrival order passed the old run and fails the new one.
