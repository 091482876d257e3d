Runs
====

Every run of the flow that reached a stage is listed here. Times are at the SS corner with the specification's derates and 40 ps of setup uncertainty, and clocks are ideal before the clock tree. Slack figures at global placement come from placement parasitics without timing repair. The lane SRAM has a typical view only, so every figure that depends on it is an estimate.

===========  =========  ====================  ========  ===========  ========  ========  =====  ======================  ==============================
Run          Level      Stage reached         WNS (ns)  TNS (ns)     Hold (ns)  Overflow  DRC    Area                    Record
===========  =========  ====================  ========  ===========  ========  ========  =====  ======================  ==============================
lane-s1      dq_lane    synthesis             n/a       n/a          n/a       n/a       n/a    9,117 um2, 71,772 cells  lane-first-synthesis.rst
lane-p1      dq_lane    global placement      -2.880    -86.07       n/a       n/a       n/a    151.6 x 139.3 um die    lane-place-1.rst
lane-p1r     dq_lane    global placement      -0.336    n/a          n/a       n/a       n/a    151.6 x 139.3 um die    lane-place-1.rst
lane-p2      dq_lane    detailed placement    -0.342    -849.5       n/a       n/a       n/a    159.0 x 146.9 um die    lane-place-1.rst
engine-s1    dq_engine  synthesis             n/a       n/a          n/a       n/a       n/a    3,008 um2, 23,911 cells  lane-first-synthesis.rst
===========  =========  ====================  ========  ===========  ========  ========  =====  ======================  ==============================

Run lane-p1r is lane-p1's global placement timed again with the flow constraints that followed from it. Run lane-p2 is the lane sized with the placement growth allowance, with the figures read after port buffering, electrical repair and legalization and before setup repair (3,022 failing endpoints). No routing has been run, so the hold, overflow and DRC columns are empty.
