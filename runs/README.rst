Runs
====

Every run that decided something has a record in this folder and a row below. Setup slack is at SS, hold
slack at FF, both in ps; a figure from the sign-off command is marked as such, the others come from the
flow's own reports. Cell area counts standard cells without taps, fill and decap.

==========================  ====================  ===================  ========  ==================  ===========  ==========  ==============
Record                      Stage reached         WNS (ps)             TNS (ps)  Hold (ps)           Overflow     DRC         Cell area
==========================  ====================  ===================  ========  ==================  ===========  ==========  ==============
synthesis-stream-count.rst  synthesis             not timed            --        --                  --           --          6,881 um2
placement-stream24.rst      detailed placement    +77.2, ideal clocks  0         not timed           0, trial     not routed  8,200 um2, 56%
routing-first.rst           GDS, one ECO round    +0.7                 0         +11.2               0            0           8,821 um2, 60%
signoff-first.rst           whole sign-off        +23.2, sign-off      0         +8.8, sign-off      0            15,869      8,821 um2, 60%
signoff-second.rst          whole sign-off        +32.4, sign-off      0         +11.8, sign-off     0            0           8,815 um2, 61%
power-grid.rst              grid, drop and DRC    +32.4, sign-off      0         +11.8, sign-off     0            0           8,815 um2, 61%
clock-tree.rst              whole flow, three     +46.4, sign-off      0         +11.7, sign-off     0            0           8,562 um2, 59%
                            layouts
closure.rst                 clean make signoff    +46.4, sign-off      0         +11.7, sign-off     0            0           8,562 um2, 59%
release-1.0.rst             release bars          +46.4, sign-off      0         +11.7, sign-off     0            0           8,562 um2, 59%
release-1.0.1.rst           GDS, window slide     +6.8                 0         +12.0               0            0           not kept
                            (withdrawn)
release-1.0.1.rst           global route, slide   -49.7                -82.6     +45.0               0            not routed  not kept
                            and 1.62 um margin
release-1.0.1.rst           release bars          +46.4, sign-off      0         +11.7, sign-off     0            0           8,562 um2, 59%
grade-900.rst               1.0.1 layout read     -123.7               -21,774   not timed           0            0           8,562 um2, 59%
                            at 1.111 ns
grade-900.rst               GDS, 900 MHz, first   +21.9, sign-off      0         +12.9, sign-off     0            0           not kept
                            changed RTL
grade-900.rst               GDS, 800 MHz,         +33.9, sign-off      0         +12.6, sign-off     0            0           not kept
                            changed RTL
release-1.1.rst             release, 800 MHz      +33.9, sign-off      0         +12.6, sign-off     0            0           9,174 um2, 58%
release-1.1.rst             release, 900 MHz      +21.9, sign-off      0         +12.9, sign-off     0            0           9,304 um2, 58%
release-1.1.1.rst           release, 800 MHz      +33.9, sign-off      0         +12.6, sign-off     0            0           9,174 um2, 58%
release-1.1.1.rst           release, 900 MHz      +21.9, sign-off      0         +12.9, sign-off     0            0           9,304 um2, 58%
release-1.2.rst             first release, 900    +13.8, sign-off      0         +12.4, sign-off     0            0           9,386 um2, 59%
                            MHz, ECO aim 0
release-1.2.rst             global route, 900     -20.6                -77.5     not read            not read     not routed  not kept
                            MHz, flow of 1.1.1
release-1.2.rst             global route, 900     +4.5                 0         +11.7               not read     not routed  not kept
                            MHz, flow of 1.2
release-1.2.rst             global route, 900     -10.2                -12.4     +10.3               not read     not routed  not kept
                            MHz, density 0.57
release-1.2.rst             release, 800 MHz      +52.1, sign-off      0         +13.0, sign-off     0            0           9,380 um2, 59%
release-1.2.rst             release, 900 MHz      +35.7, sign-off      0         +12.4, sign-off     0            0           9,386 um2, 59%
release-1.2.1.rst           change, 800 MHz,      +52.1, sign-off      0         +13.0, sign-off     0            0           9,380 um2, 59%
                            first sign-off
release-1.2.1.rst           change, 900 MHz,      +35.7, sign-off      0         +12.4, sign-off     0            0           9,386 um2, 59%
                            first sign-off
release-1.2.1.rst           release, 800 MHz      +52.1, sign-off      0         +13.0, sign-off     0            0           9,380 um2, 59%
release-1.2.1.rst           release, 900 MHz      +35.7, sign-off      0         +12.4, sign-off     0            0           9,386 um2, 59%
release-1.3.rst             global route, 800     +48.5                0         +13.1               0            not routed  not kept
                            MHz, gated macros
release-1.3.rst             global route, 900     -67.1                -709.8    +13.5               0            not routed  not kept
                            MHz, gated macros
release-1.3.rst             release, 800 MHz,     +39.6, sign-off      0         +13.7, sign-off     0            0           9,399 um2, 59%
                            6f4b1f3 (one slew
                            pin over)
release-1.3.rst             release, 800 MHz,     +39.6, sign-off      0         +13.7, sign-off     0            0           9,399 um2, 59%
                            8a88f35
release-1.3.rst             release, 900 MHz      +32.1, sign-off      0         +10.0, sign-off     0            0           9,425 um2, 59%
release-1.4.rst             whole sign-off, 900   +31.9, sign-off      0         +13.3, sign-off     0            not read    not kept
                            MHz, 3257971 (two
                            slew pins over)
release-1.4.rst             release, 800 MHz,     +53.6, sign-off      0         +12.1, sign-off     0            0           9,477 um2
                            a10eff3
release-1.4.rst             release, 900 MHz,     +30.5, sign-off      0         +13.2, sign-off     0            0           9,664 um2
                            a10eff3
release-1.5.rst             GDS, both grades, no  +20.1 / +15.2        0         +12.6 / +12.5       0            0           not kept
                            band blockage (band
                            over 65%)
release-1.5.rst             GDS, both grades,     +36.6 / +15.9        0         +12.7 / +12.3       0            0           not kept
                            band 85% open (800
                            MHz band over 65%)
release-1.5.rst             GDS, 800 MHz, band    +15.4                0         +12.4               0            0           not kept
                            95% open (band over
                            65%)
release-1.5.rst             release, 800 MHz,     +51.3, sign-off      0         +12.1, sign-off     0            0           10,626 um2
                            2977105
release-1.5.rst             release, 900 MHz,     +40.4, sign-off      0         +11.3, sign-off     0            0           10,842 um2
                            2977105
==========================  ====================  ===================  ========  ==================  ===========  ==========  ==============

The synthesis row gives the cells at 24 streams before scan; the percentages are utilization of the free
area that macros, halos and the keep-out leave. DRC counts the router's violations for a flow run and the
deck's markers outside the stock rules for a sign-off run.
