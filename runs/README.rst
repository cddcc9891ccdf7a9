.. ============================================================================
.. README.rst : table of runs and their records
.. ============================================================================

====
Runs
====

1 Table
=======

Each run that decided something is listed below, failed ones too. Slack is
at SS for setup and at FF for hold, in ps. A dash marks a figure that the
stage does not have. The records named in the last column give the paths,
the diagnosis and the fix.

==========================  =============  =====  ===  =====  ========  ===  ===========  =================
Run                         Stage reached  WNS    TNS  Hold   Overflow  DRC  Area (um2)   Record
==========================  =============  =====  ===  =====  ========  ===  ===========  =================
tile synth, units complete  synthesis      \-     \-   \-     \-        \-   10,694       tile_size
tile synth, kernel scale    synthesis      \-     \-   \-     \-        \-   10,648       tile_size
tile place 1                placement      +2.1   0    ideal  \-        \-   20,812 die   tile_size
bench throughput 1          RTL            \-     \-   \-     \-        \-   \-           throughput
top place 1                 placement      +11.3  0    ideal  \-        \-   223,301 die  top_route
top route 1                 route          +41.0  0    -16.0  0         0    242,377 die  top_hold
top route 2                 route          +14.5  0    +10.6  0         0    242,377 die  top_hold
top sign-off 1              sign-off       +43.3  0    -24.8  0         0    242,377 die  signoff
tile route 1                route          +8.6   0    +7.2   0         0    21,453 die   tile-route-1
tile sign-off 1             sign-off       +23.6  0    +7.0   0         0    21,453 die   tile-route-1
tile route 2                route          +9.3   0    +7.6   0         0    21,453 die   tile-route-1
flat timing 1               both levels    +6.0   0    +7.6   \-        \-   \-           check-flat-timing
tile route 3, rebuilt       route          +9.3   0    +7.6   0         0    21,453 die   signoff
top route 3, rebuilt        route          +35.8  0    +10.2  0         0    242,377 die  signoff
tile sign-off 3             sign-off       +27.6  0    +7.0   0         0    21,453 die   signoff
top sign-off, slack only    sign-off       +31.2  0    +8.4   \-        \-   242,377 die  signoff
flat timing 2               both levels    +16.5  0    +6.2   \-        \-   \-           check-flat-timing
top sign-off 5              sign-off       +31.2  0    +8.4   0         0    242,377 die  signoff
tile sign-off, closing      sign-off       +27.6  0    +7.0   0         0    21,453 die   signoff
top sign-off, closing       sign-off       +31.2  0    +8.4   0         0    242,377 die  signoff
tile sign-off, release      sign-off       +27.6  0    +7.0   0         0    21,453 die   signoff
top sign-off, release       sign-off       +31.2  0    +8.4   0         0    242,377 die  signoff
ECO eco-1                   sign-off part  \-     \-   \-     \-        \-   242,377 die  eco
ECO eco-2                   sign-off part  \-     \-   -26.1  \-        \-   242,377 die  eco
ECO eco-3                   sign-off part  +20.9  0    +4.4   \-        \-   242,377 die  eco
ECO eco-4, recorded         sign-off part  +18.7  0    +8.1   0         \-   242,377 die  eco
tile sign-off, release 1.1  sign-off       +27.6  0    +7.0   0         0    21,453 die   signoff
ECO'd top sign-off, 1.1     sign-off       +18.7  0    +8.1   0         0    242,377 die  signoff
ECO'd top, 4 faults listed  sign-off       +18.7  0    +8.1   0         0    242,377 die  signoff
1.2 tile, slack and clocks  sign-off part  +11.0  0    +7.9   \-        \-   21,453 die   power
1.2 top, slack and clocks   sign-off part  +21.4  0    +8.5   \-        \-   242,377 die  power
1.2 tile power, 23.20 mW    sign-off part  \-     \-   \-     \-        \-   21,453 die   power
1.2 top power, 30.66 mW     sign-off part  \-     \-   \-     \-        \-   242,377 die  power
top trial, crossbar enable  sign-off part  \-     \-   \-     \-        \-   242,377 die  power
top trial, area price       sign-off part  \-     \-   \-     \-        \-   242,377 die  power
top trial, spend slack      sign-off part  \-     \-   \-     \-        \-   242,377 die  power
tile sign-off, 1.2 record   sign-off       +10.3  0    +8.1   0         0    21,453 die   signoff
top sign-off, 1.2 record    sign-off       +17.6  0    +9.5   0         0    242,377 die  signoff
top trial, 1.1 pins         recovery       +18.3  0    +8.4   \-        \-   242,377 die  signoff
top trial, trunk 3 wide     recovery       +28.2  0    +8.3   \-        \-   242,377 die  signoff
flat timing, 1.2 record 2   both levels    +2.5   0    +8.5   \-        \-   \-           signoff
tile sign-off, 1.2 second   sign-off       +17.1  0    +7.7   0         0    21,453 die   signoff
top sign-off, 1.2 second    sign-off       +15.5  0    +3.1   0         0    242,377 die  signoff
tile sign-off, release 1.2  sign-off       +17.1  0    +7.7   0         0    21,453 die   signoff
top sign-off, release 1.2   sign-off       +15.5  0    +3.1   0         0    242,377 die  signoff
flat timing, release 1.2    both levels    +2.5   0    +8.5   \-        \-   \-           signoff
top, crossing fix, no move  recovery       +23.9  0    +8.2   0         \-   242,377 die  reset_crossing
top, every gate moved       recovery       +2.7   0    +9.0   0         \-   242,377 die  reset_crossing
top, gates beyond 150 um    recovery       +15.6  0    +8.3   0         \-   242,377 die  reset_crossing
top, RVT trunk choices      route          +7.7   0    +10.5  0         0    242,377 die  reset_crossing
flat timing, RVT trunk      both levels    -6.2   \-   +8.5   \-        \-   \-           reset_crossing
top, port cells kept        route          +4.3   0    +4.9   0         0    242,377 die  reset_crossing
flat timing, cells kept     both levels    +4.3   0    +5.8   \-        \-   \-           reset_crossing
tile sign-off, crossing     sign-off       +17.1  0    +7.7   0         0    21,453 die   signoff
top sign-off, crossing      sign-off       +15.2  0    +5.8   0         0    242,377 die  signoff
flat timing, crossing       both levels    +4.3   0    +5.8   \-        \-   \-           signoff
bench, kept write given up  RTL            \-     \-   \-     \-        \-   \-           kept_write_wait
top, kept write's wait      route          +5.2   0    +9.9   0         0    242,377 die  kept_write_wait
tile sign-off, kept write   sign-off       +17.1  0    +7.7   0         0    21,453 die   signoff
top sign-off, kept write    sign-off       +15.6  0    +8.7   0         0    242,377 die  signoff
flat timing, kept write     both levels    +5.2   0    +8.5   \-        \-   \-           signoff
==========================  =============  =====  ===  =====  ========  ===  ===========  =================

2 Records
=========

The records below describe the runs in the table.

==============================  ===================================================
Record                          Subject
==============================  ===================================================
``tile_size.rst``               first syntheses and the narrow pipeline count
``throughput.rst``              reference workload throughput
``tile-route-1.rst``            first routed tile and its sign-off
``top_clock.rst``               clock trunk and tree of the top
``top_hold.rst``                fast-corner hold of the top
``top_route.rst``               global and detailed route of the top
``tile-route-2.rst``            second routed tile, its views and sign-off
``top_signoff.rst``             whole top runs 1 to 3
``signoff.rst``                 whole sign-off runs of both levels, the
                                closing run, the release runs and the
                                recording runs after the reset crossing
                                and the kept write's mend
``gatesim_reset.rst``           random-start runs and the bench's reset
``mutants.rst``                 surviving mutants of the top and their answers
``bench_time.rst``              the bench's running time and its cuts
``closure.rst``                 limiting paths of the closing run, crossbar bound
``eco.rst``                     release 1.1 ECO on the routed 1.0 top
``power_baseline.rst``          release 1.1 measured again on the stream window,
                                split by part, function, unit and cause
``tile_clock_power.rst``        the tile's clock tree sized for power
``top_buffers.rst``             the top's repair buffers and clock leaves
``tile_recovery.rst``           the tile's recovery stage after route
``power.rst``                   release 1.2's levers, each step's power on the
                                window, and the recording run's figures
``reset_crossing.rst``          the register crossing and readys over a reset
                                of clk, and the top laid out again for it
``kept_write_wait.rst``         the kept write's wait over a request given up
                                in a reset of cfg_clk, and the top laid out
                                again for it
==============================  ===================================================
