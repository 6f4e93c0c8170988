================================================================================
Runs
================================================================================

Each run that decided something is listed in the following table with the
stage it reached. Timing is at the slow corner, with placement parasitics
before routing and with sign-off's extracted parasitics after it. Hold is
the worst slack at the fast corner after the tree stage, and over every
corner after routing. Overflow and DRC come from the global and detailed
router.

==============  ======  ========  ===========  ======  ========  ===  =============  ==============================
Netlist         Stage   WNS (ns)  TNS (ns)     Hold    Overflow  DRC  Area (um2)     Record
==============  ======  ========  ===========  ======  ========  ===  =============  ==============================
RTL 530f544     final   +0.408    0.000        +0.068  0         0    n/a            release_1_5.rst, section 12
RTL 530f544     grt     +0.091    n/a          n/a     0         n/a  n/a            release_1_5.rst, section 11
RTL ac1e840     final   +0.428    0.000        +0.068  0         0    n/a            release_1_5.rst, section 7
RTL ac1e840     grt     +0.090    n/a          n/a     0         n/a  n/a            release_1_5.rst, section 7
RTL ac1e840     cts     +0.320    n/a          +0.100  n/a       n/a  n/a            release_1_5.rst, section 4
RTL, trial 1    cts     +0.303    n/a          +0.100  n/a       n/a  n/a            release_1_5.rst, section 4
8293c03, ID 02  final   +0.103    0.000        +0.083  0         0    n/a            release_1_4.rst, section 3
8293c03         final   +0.404    0.000        +0.083  0         0    n/a            release_1_4.rst, section 3
8293c03, ID 02  final   +0.147    0.000        +0.083  n/a       n/a  n/a            release_1_4.rst, section 3
8293c03, ID 02  final   -0.016    -0.016       +0.083  n/a       n/a  n/a            release_1_4.rst, section 3
8293c03, ID 02  final   +0.103    0.000        +0.083  0         0    n/a            release_1_4.rst, section 4
8293c03, ID 02  final   +0.147    0.000        +0.083  0         0    n/a            release_1_4.rst, section 4
8293c03, ID 02  final   -0.016    -0.016       +0.083  0         0    n/a            release_1_4.rst, section 4
8293c03, ID 02  trial   +0.083    0.000        +0.083  0         0    n/a            release_1_4.rst, section 4
8293c03         final   +0.404    0.000        +0.083  0         0    n/a            release_1_4.rst, section 4
8293c03         final   +0.404    0.000        +0.083  0         0    n/a            release_1_3.rst, section 4
8293c03         eco     +0.404    0.000        +0.083  0         0    n/a            release_1_3.rst, section 4
8293c03         route   +0.398    0.000        +0.077  0         0    n/a            release_1_3.rst, section 4
8293c03         grt     -0.078    n/a          n/a     0         n/a  n/a            release_1_3.rst, section 3
8293c03         cts     +0.303    n/a          +0.100  n/a       n/a  n/a            release_1_3.rst, section 3
8293c03         grt     -0.509    n/a          n/a     0         n/a  n/a            release_1_3.rst, section 3
8293c03         cts     +0.048    n/a          +0.100  n/a       n/a  n/a            release_1_3.rst, section 2
8293c03         cts     -0.102    n/a          +0.100  n/a       n/a  n/a            release_1_3.rst, section 2
8293c03         final   +0.092    0.000        +0.058  0         0    n/a            power_recovery.rst, section 5
8293c03         eco     +0.092    0.000        +0.058  0         0    n/a            power_recovery.rst, section 3
8293c03         route   +0.086    0.000        +0.044  0         0    n/a            power_recovery.rst, section 3
8293c03         grt     +0.016    n/a          n/a     0         n/a  1,104,840      power_recovery.rst, section 3
8293c03         cts     +0.294    n/a          n/a     n/a       n/a  1,079,687      power_recovery.rst, section 2.1
8293c03         final   +0.017    0.000        +0.071  0         0    n/a            release_1_1.rst, section 4
8293c03         setup   +0.017    0.000        +0.071  0         0    n/a            eighth_route.rst, section 4
8293c03         eco     -0.003    -0.003       +0.076  0         0    n/a            eighth_route.rst, section 3
8293c03         route   -0.013    -0.014       +0.074  0         0    n/a            eighth_route.rst, section 2
8293c03         grt     +0.093    n/a          n/a     0         n/a  1,159,870      eighth_route.rst, section 2
8293c03         cts     +0.302    n/a          n/a     n/a       n/a  1,142,740      eighth_route.rst, section 2
8293c03         place   -1.315    -17.19       n/a     n/a       n/a  1,050,590      eighth_route.rst, section 2
ea02d20         eco     +0.028    0.000        +0.087  0         0    n/a            seventh_route.rst, section 6
ea02d20         eco     +0.029    0.000        +0.087  0         0    n/a            seventh_route.rst, electrical
ea02d20         route   -0.029    -0.033       +0.088  0         0    1,171,982      seventh_route.rst
ea02d20         grt     +0.057    n/a          n/a     0         n/a  1,171,922      seventh_route.rst
ea02d20         cts     +0.303    n/a          n/a     n/a       n/a  1,146,784      seventh_route.rst
ea02d20         place   -1.14     -55.24       n/a     n/a       n/a  1,052,243      seventh_route.rst
353031d         eco     +0.055    0.000        +0.068  0         0    n/a            seventh_route.rst, utilization
353031d         route   -0.001    -0.001       +0.066  0         0    1,176,643      seventh_route.rst
353031d         grt     +0.058    n/a          n/a     0         n/a  1,176,578      seventh_route.rst
353031d         cts     +0.304    n/a          n/a     n/a       n/a  1,159,604      seventh_route.rst
353031d         place   -2.19     -79.54       n/a     n/a       n/a  1,060,812      seventh_route.rst
2b2d49a         eco     -0.247    -0.391       +0.079  0         0    n/a            sixth_route.rst, rejected
2b2d49a         eco     -0.227    -0.364       +0.079  0         0    n/a            sixth_route.rst, rejected
2b2d49a         route   -0.208    -0.317       +0.078  0         0    1,154,003      sixth_route.rst
2b2d49a         grt     -0.325    n/a          n/a     0         n/a  1,153,998      sixth_route.rst
2b2d49a         cts     +0.198    n/a          n/a     n/a       n/a  n/a            sixth_route.rst
2b2d49a         place   -2.03     -118.92      n/a     n/a       n/a  970,649        sixth_route.rst
c1ffb58         place   -2.59     -209.26      n/a     n/a       n/a  n/a            sixth_route.rst
3007722         grt     -0.827    n/a          n/a     0         n/a  1,153,983      sixth_route.rst
3007722         place   -2.17     -163.05      n/a     n/a       n/a  n/a            sixth_route.rst
06f3107         setup   -0.090    -0.090       +0.074  0         0    n/a            fifth_route.rst
06f3107         eco     -0.093    -0.093       +0.074  0         0    n/a            fifth_route.rst
06f3107         route   -0.089    -0.089       +0.072  0         0    1,156,473      fifth_route.rst
06f3107         grt     -0.516    n/a          n/a     0         n/a  1,156,434      fifth_route.rst
06f3107         grt     crash     n/a          n/a     0         n/a  n/a            fifth_route.rst
06f3107         cts     -0.089    n/a          n/a     n/a       n/a  n/a            fifth_route.rst
06f3107         place   -2.58     -316.57      n/a     n/a       n/a  1,037,373      fifth_route.rst
8437ee5         grt     -0.886    n/a          n/a     0         n/a  n/a            fifth_route.rst
8437ee5         place   -2.57     n/a          n/a     n/a       n/a  n/a            fifth_route.rst
597381e         eco     -0.523    -7.93        +0.070  0         0    n/a            fourth_route.rst
597381e         route   -0.531    -8.02        +0.069  0         0    1,136,599      fourth_route.rst
597381e         grt     -0.73     -18.28       n/a     0         n/a  1,136,578      fourth_route.rst
597381e         place   -2.35     -274.17      n/a     n/a       n/a  1,012,752      fourth_route.rst
597381e         grt     n/a       n/a          n/a     no conv.  n/a  1,114,632      regions_placement.rst
597381e         place   -2.62     -331.93      n/a     n/a       n/a  n/a            regions_placement.rst
62449ff         eco     -0.713    -7.28        +0.069  0         0    n/a            third_route.rst
62449ff         route   -0.689    -3.97        +0.074  0         0    1,111,074      third_route.rst
3e263c9         eco     -0.535    -11.44       +0.039  0         0    n/a            second_route.rst
3e263c9         route   -0.508    -20.17       +0.041  0         0    1,104,773      second_route.rst
3de9a37         check   n/a       n/a          n/a     n/a       n/a  n/a            scan_shift_check.rst
3de9a37         route   -0.944    -12.97       +0.033  0         0    1,073,890      first_route.rst
3de9a37         place   -3.246    -634         n/a     n/a       n/a  969,756        closing_placement.rst
3de9a37         cts     -0.067    -0.219       +0.098  n/a       n/a  1,063,385      closing_placement.rst
db96535         cts     -1.739    -546         +0.100  n/a       n/a  1,042,396      taps16_placement.rst
db96535         place   -5.008    -4,022       n/a     n/a       n/a  952,570        taps16_placement.rst
459d367         place   -7.194    -18,464      n/a     n/a       n/a  1,044,480      tree_stage.rst
459d367         cts     -1.529    -536         +0.099  n/a       n/a  1,156,044      tree_stage.rst
4c9f55f         place   -10.430   -19,155      n/a     n/a       n/a  1,028,407      first_placement.rst
4c9f55f         check   n/a       n/a          n/a     n/a       n/a  n/a            floorplan_check_bad_cases.rst
pre-landing     place   -9.748    -77,835      n/a     n/a       n/a  1,030,611      sdc_fixes.rst
==============  ======  ========  ===========  ======  ========  ===  =============  ==============================
