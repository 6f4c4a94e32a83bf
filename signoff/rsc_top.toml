include = "signoff/rsc_top.limits.toml"
design = "designs/rsc_top.json"

# work areas of the top and of the partition, and the partition's views
[vars]
flow = "build/flow"
port_flow = "build/flow"
port_views = "build/flow/rsc_port_abstract"

[files]
synth = "$flow/rsc_top/results/asap7/rsc_top/base/1_2_yosys.v"
odb = "$flow/rsc_top/results/asap7/rsc_top/base/6_final.odb"
gds = "$flow/rsc_top/results/asap7/rsc_top/base/6_final.gds"

# Bump map on M9, printed by flow/rsc_top/bumps.tcl from the database with
# the grid. The top's 2% of static drop is fed from six rows of bumps 30 um
# apart, VDD and VSS rows in turn. Along a row the bumps stand 43.2 um apart,
# and the VSS rows are set off by 21.6 um. That gives each rail one bump per
# 2,600 um2 (a 51 um square pitch), and neighbouring bumps stand 35 um
# apart. M9 is thin, so each 16 um pad feeds the three straps of its net
# under it, each at three points 6 um apart.
[power]
sources.VDD = [
  ["M9", 7.780, 10.260],
  ["M9", 7.780, 16.260],
  ["M9", 7.780, 22.260],
  ["M9", 13.180, 10.260],
  ["M9", 13.180, 16.260],
  ["M9", 13.180, 22.260],
  ["M9", 45.580, 10.260],
  ["M9", 45.580, 16.260],
  ["M9", 45.580, 22.260],
  ["M9", 50.980, 10.260],
  ["M9", 50.980, 16.260],
  ["M9", 50.980, 22.260],
  ["M9", 56.380, 10.260],
  ["M9", 56.380, 16.260],
  ["M9", 56.380, 22.260],
  ["M9", 88.780, 10.260],
  ["M9", 88.780, 16.260],
  ["M9", 88.780, 22.260],
  ["M9", 94.180, 10.260],
  ["M9", 94.180, 16.260],
  ["M9", 94.180, 22.260],
  ["M9", 99.580, 10.260],
  ["M9", 99.580, 16.260],
  ["M9", 99.580, 22.260],
  ["M9", 131.980, 10.260],
  ["M9", 131.980, 16.260],
  ["M9", 131.980, 22.260],
  ["M9", 137.380, 10.260],
  ["M9", 137.380, 16.260],
  ["M9", 137.380, 22.260],
  ["M9", 142.780, 10.260],
  ["M9", 142.780, 16.260],
  ["M9", 142.780, 22.260],
  ["M9", 175.180, 10.260],
  ["M9", 175.180, 16.260],
  ["M9", 175.180, 22.260],
  ["M9", 180.580, 10.260],
  ["M9", 180.580, 16.260],
  ["M9", 180.580, 22.260],
  ["M9", 185.980, 10.260],
  ["M9", 185.980, 16.260],
  ["M9", 185.980, 22.260],
  ["M9", 218.380, 10.260],
  ["M9", 218.380, 16.260],
  ["M9", 218.380, 22.260],
  ["M9", 223.780, 10.260],
  ["M9", 223.780, 16.260],
  ["M9", 223.780, 22.260],
  ["M9", 229.180, 10.260],
  ["M9", 229.180, 16.260],
  ["M9", 229.180, 22.260],
  ["M9", 261.580, 10.260],
  ["M9", 261.580, 16.260],
  ["M9", 261.580, 22.260],
  ["M9", 266.980, 10.260],
  ["M9", 266.980, 16.260],
  ["M9", 266.980, 22.260],
  ["M9", 272.380, 10.260],
  ["M9", 272.380, 16.260],
  ["M9", 272.380, 22.260],
  ["M9", 304.780, 10.260],
  ["M9", 304.780, 16.260],
  ["M9", 304.780, 22.260],
  ["M9", 310.180, 10.260],
  ["M9", 310.180, 16.260],
  ["M9", 310.180, 22.260],
  ["M9", 315.580, 10.260],
  ["M9", 315.580, 16.260],
  ["M9", 315.580, 22.260],
  ["M9", 347.980, 10.260],
  ["M9", 347.980, 16.260],
  ["M9", 347.980, 22.260],
  ["M9", 353.380, 10.260],
  ["M9", 353.380, 16.260],
  ["M9", 353.380, 22.260],
  ["M9", 358.780, 10.260],
  ["M9", 358.780, 16.260],
  ["M9", 358.780, 22.260],
  ["M9", 391.180, 10.260],
  ["M9", 391.180, 16.260],
  ["M9", 391.180, 22.260],
  ["M9", 396.580, 10.260],
  ["M9", 396.580, 16.260],
  ["M9", 396.580, 22.260],
  ["M9", 401.980, 10.260],
  ["M9", 401.980, 16.260],
  ["M9", 401.980, 22.260],
  ["M9", 434.380, 10.260],
  ["M9", 434.380, 16.260],
  ["M9", 434.380, 22.260],
  ["M9", 439.780, 10.260],
  ["M9", 439.780, 16.260],
  ["M9", 439.780, 22.260],
  ["M9", 445.180, 10.260],
  ["M9", 445.180, 16.260],
  ["M9", 445.180, 22.260],
  ["M9", 477.580, 10.260],
  ["M9", 477.580, 16.260],
  ["M9", 477.580, 22.260],
  ["M9", 482.980, 10.260],
  ["M9", 482.980, 16.260],
  ["M9", 482.980, 22.260],
  ["M9", 488.380, 10.260],
  ["M9", 488.380, 16.260],
  ["M9", 488.380, 22.260],
  ["M9", 520.780, 10.260],
  ["M9", 520.780, 16.260],
  ["M9", 520.780, 22.260],
  ["M9", 526.180, 10.260],
  ["M9", 526.180, 16.260],
  ["M9", 526.180, 22.260],
  ["M9", 531.580, 10.260],
  ["M9", 531.580, 16.260],
  ["M9", 531.580, 22.260],
  ["M9", 563.980, 10.260],
  ["M9", 563.980, 16.260],
  ["M9", 563.980, 22.260],
  ["M9", 569.380, 10.260],
  ["M9", 569.380, 16.260],
  ["M9", 569.380, 22.260],
  ["M9", 574.780, 10.260],
  ["M9", 574.780, 16.260],
  ["M9", 574.780, 22.260],
  ["M9", 607.180, 10.260],
  ["M9", 607.180, 16.260],
  ["M9", 607.180, 22.260],
  ["M9", 612.580, 10.260],
  ["M9", 612.580, 16.260],
  ["M9", 612.580, 22.260],
  ["M9", 617.980, 10.260],
  ["M9", 617.980, 16.260],
  ["M9", 617.980, 22.260],
  ["M9", 650.380, 10.260],
  ["M9", 650.380, 16.260],
  ["M9", 650.380, 22.260],
  ["M9", 655.780, 10.260],
  ["M9", 655.780, 16.260],
  ["M9", 655.780, 22.260],
  ["M9", 661.180, 10.260],
  ["M9", 661.180, 16.260],
  ["M9", 661.180, 22.260],
  ["M9", 7.780, 70.260],
  ["M9", 7.780, 76.260],
  ["M9", 7.780, 82.260],
  ["M9", 13.180, 70.260],
  ["M9", 13.180, 76.260],
  ["M9", 13.180, 82.260],
  ["M9", 45.580, 70.260],
  ["M9", 45.580, 76.260],
  ["M9", 45.580, 82.260],
  ["M9", 50.980, 70.260],
  ["M9", 50.980, 76.260],
  ["M9", 50.980, 82.260],
  ["M9", 56.380, 70.260],
  ["M9", 56.380, 76.260],
  ["M9", 56.380, 82.260],
  ["M9", 88.780, 70.260],
  ["M9", 88.780, 76.260],
  ["M9", 88.780, 82.260],
  ["M9", 94.180, 70.260],
  ["M9", 94.180, 76.260],
  ["M9", 94.180, 82.260],
  ["M9", 99.580, 70.260],
  ["M9", 99.580, 76.260],
  ["M9", 99.580, 82.260],
  ["M9", 131.980, 70.260],
  ["M9", 131.980, 76.260],
  ["M9", 131.980, 82.260],
  ["M9", 137.380, 70.260],
  ["M9", 137.380, 76.260],
  ["M9", 137.380, 82.260],
  ["M9", 142.780, 70.260],
  ["M9", 142.780, 76.260],
  ["M9", 142.780, 82.260],
  ["M9", 175.180, 70.260],
  ["M9", 175.180, 76.260],
  ["M9", 175.180, 82.260],
  ["M9", 180.580, 70.260],
  ["M9", 180.580, 76.260],
  ["M9", 180.580, 82.260],
  ["M9", 185.980, 70.260],
  ["M9", 185.980, 76.260],
  ["M9", 185.980, 82.260],
  ["M9", 218.380, 70.260],
  ["M9", 218.380, 76.260],
  ["M9", 218.380, 82.260],
  ["M9", 223.780, 70.260],
  ["M9", 223.780, 76.260],
  ["M9", 223.780, 82.260],
  ["M9", 229.180, 70.260],
  ["M9", 229.180, 76.260],
  ["M9", 229.180, 82.260],
  ["M9", 261.580, 70.260],
  ["M9", 261.580, 76.260],
  ["M9", 261.580, 82.260],
  ["M9", 266.980, 70.260],
  ["M9", 266.980, 76.260],
  ["M9", 266.980, 82.260],
  ["M9", 272.380, 70.260],
  ["M9", 272.380, 76.260],
  ["M9", 272.380, 82.260],
  ["M9", 304.780, 70.260],
  ["M9", 304.780, 76.260],
  ["M9", 304.780, 82.260],
  ["M9", 310.180, 70.260],
  ["M9", 310.180, 76.260],
  ["M9", 310.180, 82.260],
  ["M9", 315.580, 70.260],
  ["M9", 315.580, 76.260],
  ["M9", 315.580, 82.260],
  ["M9", 347.980, 70.260],
  ["M9", 347.980, 76.260],
  ["M9", 347.980, 82.260],
  ["M9", 353.380, 70.260],
  ["M9", 353.380, 76.260],
  ["M9", 353.380, 82.260],
  ["M9", 358.780, 70.260],
  ["M9", 358.780, 76.260],
  ["M9", 358.780, 82.260],
  ["M9", 391.180, 70.260],
  ["M9", 391.180, 76.260],
  ["M9", 391.180, 82.260],
  ["M9", 396.580, 70.260],
  ["M9", 396.580, 76.260],
  ["M9", 396.580, 82.260],
  ["M9", 401.980, 70.260],
  ["M9", 401.980, 76.260],
  ["M9", 401.980, 82.260],
  ["M9", 434.380, 70.260],
  ["M9", 434.380, 76.260],
  ["M9", 434.380, 82.260],
  ["M9", 439.780, 70.260],
  ["M9", 439.780, 76.260],
  ["M9", 439.780, 82.260],
  ["M9", 445.180, 70.260],
  ["M9", 445.180, 76.260],
  ["M9", 445.180, 82.260],
  ["M9", 477.580, 70.260],
  ["M9", 477.580, 76.260],
  ["M9", 477.580, 82.260],
  ["M9", 482.980, 70.260],
  ["M9", 482.980, 76.260],
  ["M9", 482.980, 82.260],
  ["M9", 488.380, 70.260],
  ["M9", 488.380, 76.260],
  ["M9", 488.380, 82.260],
  ["M9", 520.780, 70.260],
  ["M9", 520.780, 76.260],
  ["M9", 520.780, 82.260],
  ["M9", 526.180, 70.260],
  ["M9", 526.180, 76.260],
  ["M9", 526.180, 82.260],
  ["M9", 531.580, 70.260],
  ["M9", 531.580, 76.260],
  ["M9", 531.580, 82.260],
  ["M9", 563.980, 70.260],
  ["M9", 563.980, 76.260],
  ["M9", 563.980, 82.260],
  ["M9", 569.380, 70.260],
  ["M9", 569.380, 76.260],
  ["M9", 569.380, 82.260],
  ["M9", 574.780, 70.260],
  ["M9", 574.780, 76.260],
  ["M9", 574.780, 82.260],
  ["M9", 607.180, 70.260],
  ["M9", 607.180, 76.260],
  ["M9", 607.180, 82.260],
  ["M9", 612.580, 70.260],
  ["M9", 612.580, 76.260],
  ["M9", 612.580, 82.260],
  ["M9", 617.980, 70.260],
  ["M9", 617.980, 76.260],
  ["M9", 617.980, 82.260],
  ["M9", 650.380, 70.260],
  ["M9", 650.380, 76.260],
  ["M9", 650.380, 82.260],
  ["M9", 655.780, 70.260],
  ["M9", 655.780, 76.260],
  ["M9", 655.780, 82.260],
  ["M9", 661.180, 70.260],
  ["M9", 661.180, 76.260],
  ["M9", 661.180, 82.260],
  ["M9", 7.780, 130.260],
  ["M9", 7.780, 136.260],
  ["M9", 7.780, 142.260],
  ["M9", 13.180, 130.260],
  ["M9", 13.180, 136.260],
  ["M9", 13.180, 142.260],
  ["M9", 45.580, 130.260],
  ["M9", 45.580, 136.260],
  ["M9", 45.580, 142.260],
  ["M9", 50.980, 130.260],
  ["M9", 50.980, 136.260],
  ["M9", 50.980, 142.260],
  ["M9", 56.380, 130.260],
  ["M9", 56.380, 136.260],
  ["M9", 56.380, 142.260],
  ["M9", 88.780, 130.260],
  ["M9", 88.780, 136.260],
  ["M9", 88.780, 142.260],
  ["M9", 94.180, 130.260],
  ["M9", 94.180, 136.260],
  ["M9", 94.180, 142.260],
  ["M9", 99.580, 130.260],
  ["M9", 99.580, 136.260],
  ["M9", 99.580, 142.260],
  ["M9", 131.980, 130.260],
  ["M9", 131.980, 136.260],
  ["M9", 131.980, 142.260],
  ["M9", 137.380, 130.260],
  ["M9", 137.380, 136.260],
  ["M9", 137.380, 142.260],
  ["M9", 142.780, 130.260],
  ["M9", 142.780, 136.260],
  ["M9", 142.780, 142.260],
  ["M9", 175.180, 130.260],
  ["M9", 175.180, 136.260],
  ["M9", 175.180, 142.260],
  ["M9", 180.580, 130.260],
  ["M9", 180.580, 136.260],
  ["M9", 180.580, 142.260],
  ["M9", 185.980, 130.260],
  ["M9", 185.980, 136.260],
  ["M9", 185.980, 142.260],
  ["M9", 218.380, 130.260],
  ["M9", 218.380, 136.260],
  ["M9", 218.380, 142.260],
  ["M9", 223.780, 130.260],
  ["M9", 223.780, 136.260],
  ["M9", 223.780, 142.260],
  ["M9", 229.180, 130.260],
  ["M9", 229.180, 136.260],
  ["M9", 229.180, 142.260],
  ["M9", 261.580, 130.260],
  ["M9", 261.580, 136.260],
  ["M9", 261.580, 142.260],
  ["M9", 266.980, 130.260],
  ["M9", 266.980, 136.260],
  ["M9", 266.980, 142.260],
  ["M9", 272.380, 130.260],
  ["M9", 272.380, 136.260],
  ["M9", 272.380, 142.260],
  ["M9", 304.780, 130.260],
  ["M9", 304.780, 136.260],
  ["M9", 304.780, 142.260],
  ["M9", 310.180, 130.260],
  ["M9", 310.180, 136.260],
  ["M9", 310.180, 142.260],
  ["M9", 315.580, 130.260],
  ["M9", 315.580, 136.260],
  ["M9", 315.580, 142.260],
  ["M9", 347.980, 130.260],
  ["M9", 347.980, 136.260],
  ["M9", 347.980, 142.260],
  ["M9", 353.380, 130.260],
  ["M9", 353.380, 136.260],
  ["M9", 353.380, 142.260],
  ["M9", 358.780, 130.260],
  ["M9", 358.780, 136.260],
  ["M9", 358.780, 142.260],
  ["M9", 391.180, 130.260],
  ["M9", 391.180, 136.260],
  ["M9", 391.180, 142.260],
  ["M9", 396.580, 130.260],
  ["M9", 396.580, 136.260],
  ["M9", 396.580, 142.260],
  ["M9", 401.980, 130.260],
  ["M9", 401.980, 136.260],
  ["M9", 401.980, 142.260],
  ["M9", 434.380, 130.260],
  ["M9", 434.380, 136.260],
  ["M9", 434.380, 142.260],
  ["M9", 439.780, 130.260],
  ["M9", 439.780, 136.260],
  ["M9", 439.780, 142.260],
  ["M9", 445.180, 130.260],
  ["M9", 445.180, 136.260],
  ["M9", 445.180, 142.260],
  ["M9", 477.580, 130.260],
  ["M9", 477.580, 136.260],
  ["M9", 477.580, 142.260],
  ["M9", 482.980, 130.260],
  ["M9", 482.980, 136.260],
  ["M9", 482.980, 142.260],
  ["M9", 488.380, 130.260],
  ["M9", 488.380, 136.260],
  ["M9", 488.380, 142.260],
  ["M9", 520.780, 130.260],
  ["M9", 520.780, 136.260],
  ["M9", 520.780, 142.260],
  ["M9", 526.180, 130.260],
  ["M9", 526.180, 136.260],
  ["M9", 526.180, 142.260],
  ["M9", 531.580, 130.260],
  ["M9", 531.580, 136.260],
  ["M9", 531.580, 142.260],
  ["M9", 563.980, 130.260],
  ["M9", 563.980, 136.260],
  ["M9", 563.980, 142.260],
  ["M9", 569.380, 130.260],
  ["M9", 569.380, 136.260],
  ["M9", 569.380, 142.260],
  ["M9", 574.780, 130.260],
  ["M9", 574.780, 136.260],
  ["M9", 574.780, 142.260],
  ["M9", 607.180, 130.260],
  ["M9", 607.180, 136.260],
  ["M9", 607.180, 142.260],
  ["M9", 612.580, 130.260],
  ["M9", 612.580, 136.260],
  ["M9", 612.580, 142.260],
  ["M9", 617.980, 130.260],
  ["M9", 617.980, 136.260],
  ["M9", 617.980, 142.260],
  ["M9", 650.380, 130.260],
  ["M9", 650.380, 136.260],
  ["M9", 650.380, 142.260],
  ["M9", 655.780, 130.260],
  ["M9", 655.780, 136.260],
  ["M9", 655.780, 142.260],
  ["M9", 661.180, 130.260],
  ["M9", 661.180, 136.260],
  ["M9", 661.180, 142.260],
]
sources.VSS = [
  ["M9", 21.280, 40.260],
  ["M9", 21.280, 46.260],
  ["M9", 21.280, 52.260],
  ["M9", 26.680, 40.260],
  ["M9", 26.680, 46.260],
  ["M9", 26.680, 52.260],
  ["M9", 32.080, 40.260],
  ["M9", 32.080, 46.260],
  ["M9", 32.080, 52.260],
  ["M9", 64.480, 40.260],
  ["M9", 64.480, 46.260],
  ["M9", 64.480, 52.260],
  ["M9", 69.880, 40.260],
  ["M9", 69.880, 46.260],
  ["M9", 69.880, 52.260],
  ["M9", 75.280, 40.260],
  ["M9", 75.280, 46.260],
  ["M9", 75.280, 52.260],
  ["M9", 107.680, 40.260],
  ["M9", 107.680, 46.260],
  ["M9", 107.680, 52.260],
  ["M9", 113.080, 40.260],
  ["M9", 113.080, 46.260],
  ["M9", 113.080, 52.260],
  ["M9", 118.480, 40.260],
  ["M9", 118.480, 46.260],
  ["M9", 118.480, 52.260],
  ["M9", 150.880, 40.260],
  ["M9", 150.880, 46.260],
  ["M9", 150.880, 52.260],
  ["M9", 156.280, 40.260],
  ["M9", 156.280, 46.260],
  ["M9", 156.280, 52.260],
  ["M9", 161.680, 40.260],
  ["M9", 161.680, 46.260],
  ["M9", 161.680, 52.260],
  ["M9", 194.080, 40.260],
  ["M9", 194.080, 46.260],
  ["M9", 194.080, 52.260],
  ["M9", 199.480, 40.260],
  ["M9", 199.480, 46.260],
  ["M9", 199.480, 52.260],
  ["M9", 204.880, 40.260],
  ["M9", 204.880, 46.260],
  ["M9", 204.880, 52.260],
  ["M9", 237.280, 40.260],
  ["M9", 237.280, 46.260],
  ["M9", 237.280, 52.260],
  ["M9", 242.680, 40.260],
  ["M9", 242.680, 46.260],
  ["M9", 242.680, 52.260],
  ["M9", 248.080, 40.260],
  ["M9", 248.080, 46.260],
  ["M9", 248.080, 52.260],
  ["M9", 280.480, 40.260],
  ["M9", 280.480, 46.260],
  ["M9", 280.480, 52.260],
  ["M9", 285.880, 40.260],
  ["M9", 285.880, 46.260],
  ["M9", 285.880, 52.260],
  ["M9", 291.280, 40.260],
  ["M9", 291.280, 46.260],
  ["M9", 291.280, 52.260],
  ["M9", 323.680, 40.260],
  ["M9", 323.680, 46.260],
  ["M9", 323.680, 52.260],
  ["M9", 329.080, 40.260],
  ["M9", 329.080, 46.260],
  ["M9", 329.080, 52.260],
  ["M9", 334.480, 40.260],
  ["M9", 334.480, 46.260],
  ["M9", 334.480, 52.260],
  ["M9", 366.880, 40.260],
  ["M9", 366.880, 46.260],
  ["M9", 366.880, 52.260],
  ["M9", 372.280, 40.260],
  ["M9", 372.280, 46.260],
  ["M9", 372.280, 52.260],
  ["M9", 377.680, 40.260],
  ["M9", 377.680, 46.260],
  ["M9", 377.680, 52.260],
  ["M9", 410.080, 40.260],
  ["M9", 410.080, 46.260],
  ["M9", 410.080, 52.260],
  ["M9", 415.480, 40.260],
  ["M9", 415.480, 46.260],
  ["M9", 415.480, 52.260],
  ["M9", 420.880, 40.260],
  ["M9", 420.880, 46.260],
  ["M9", 420.880, 52.260],
  ["M9", 453.280, 40.260],
  ["M9", 453.280, 46.260],
  ["M9", 453.280, 52.260],
  ["M9", 458.680, 40.260],
  ["M9", 458.680, 46.260],
  ["M9", 458.680, 52.260],
  ["M9", 464.080, 40.260],
  ["M9", 464.080, 46.260],
  ["M9", 464.080, 52.260],
  ["M9", 496.480, 40.260],
  ["M9", 496.480, 46.260],
  ["M9", 496.480, 52.260],
  ["M9", 501.880, 40.260],
  ["M9", 501.880, 46.260],
  ["M9", 501.880, 52.260],
  ["M9", 507.280, 40.260],
  ["M9", 507.280, 46.260],
  ["M9", 507.280, 52.260],
  ["M9", 539.680, 40.260],
  ["M9", 539.680, 46.260],
  ["M9", 539.680, 52.260],
  ["M9", 545.080, 40.260],
  ["M9", 545.080, 46.260],
  ["M9", 545.080, 52.260],
  ["M9", 550.480, 40.260],
  ["M9", 550.480, 46.260],
  ["M9", 550.480, 52.260],
  ["M9", 582.880, 40.260],
  ["M9", 582.880, 46.260],
  ["M9", 582.880, 52.260],
  ["M9", 588.280, 40.260],
  ["M9", 588.280, 46.260],
  ["M9", 588.280, 52.260],
  ["M9", 593.680, 40.260],
  ["M9", 593.680, 46.260],
  ["M9", 593.680, 52.260],
  ["M9", 626.080, 40.260],
  ["M9", 626.080, 46.260],
  ["M9", 626.080, 52.260],
  ["M9", 631.480, 40.260],
  ["M9", 631.480, 46.260],
  ["M9", 631.480, 52.260],
  ["M9", 636.880, 40.260],
  ["M9", 636.880, 46.260],
  ["M9", 636.880, 52.260],
  ["M9", 669.280, 40.260],
  ["M9", 669.280, 46.260],
  ["M9", 669.280, 52.260],
  ["M9", 674.680, 40.260],
  ["M9", 674.680, 46.260],
  ["M9", 674.680, 52.260],
  ["M9", 680.080, 40.260],
  ["M9", 680.080, 46.260],
  ["M9", 680.080, 52.260],
  ["M9", 21.280, 100.260],
  ["M9", 21.280, 106.260],
  ["M9", 21.280, 112.260],
  ["M9", 26.680, 100.260],
  ["M9", 26.680, 106.260],
  ["M9", 26.680, 112.260],
  ["M9", 32.080, 100.260],
  ["M9", 32.080, 106.260],
  ["M9", 32.080, 112.260],
  ["M9", 64.480, 100.260],
  ["M9", 64.480, 106.260],
  ["M9", 64.480, 112.260],
  ["M9", 69.880, 100.260],
  ["M9", 69.880, 106.260],
  ["M9", 69.880, 112.260],
  ["M9", 75.280, 100.260],
  ["M9", 75.280, 106.260],
  ["M9", 75.280, 112.260],
  ["M9", 107.680, 100.260],
  ["M9", 107.680, 106.260],
  ["M9", 107.680, 112.260],
  ["M9", 113.080, 100.260],
  ["M9", 113.080, 106.260],
  ["M9", 113.080, 112.260],
  ["M9", 118.480, 100.260],
  ["M9", 118.480, 106.260],
  ["M9", 118.480, 112.260],
  ["M9", 150.880, 100.260],
  ["M9", 150.880, 106.260],
  ["M9", 150.880, 112.260],
  ["M9", 156.280, 100.260],
  ["M9", 156.280, 106.260],
  ["M9", 156.280, 112.260],
  ["M9", 161.680, 100.260],
  ["M9", 161.680, 106.260],
  ["M9", 161.680, 112.260],
  ["M9", 194.080, 100.260],
  ["M9", 194.080, 106.260],
  ["M9", 194.080, 112.260],
  ["M9", 199.480, 100.260],
  ["M9", 199.480, 106.260],
  ["M9", 199.480, 112.260],
  ["M9", 204.880, 100.260],
  ["M9", 204.880, 106.260],
  ["M9", 204.880, 112.260],
  ["M9", 237.280, 100.260],
  ["M9", 237.280, 106.260],
  ["M9", 237.280, 112.260],
  ["M9", 242.680, 100.260],
  ["M9", 242.680, 106.260],
  ["M9", 242.680, 112.260],
  ["M9", 248.080, 100.260],
  ["M9", 248.080, 106.260],
  ["M9", 248.080, 112.260],
  ["M9", 280.480, 100.260],
  ["M9", 280.480, 106.260],
  ["M9", 280.480, 112.260],
  ["M9", 285.880, 100.260],
  ["M9", 285.880, 106.260],
  ["M9", 285.880, 112.260],
  ["M9", 291.280, 100.260],
  ["M9", 291.280, 106.260],
  ["M9", 291.280, 112.260],
  ["M9", 323.680, 100.260],
  ["M9", 323.680, 106.260],
  ["M9", 323.680, 112.260],
  ["M9", 329.080, 100.260],
  ["M9", 329.080, 106.260],
  ["M9", 329.080, 112.260],
  ["M9", 334.480, 100.260],
  ["M9", 334.480, 106.260],
  ["M9", 334.480, 112.260],
  ["M9", 366.880, 100.260],
  ["M9", 366.880, 106.260],
  ["M9", 366.880, 112.260],
  ["M9", 372.280, 100.260],
  ["M9", 372.280, 106.260],
  ["M9", 372.280, 112.260],
  ["M9", 377.680, 100.260],
  ["M9", 377.680, 106.260],
  ["M9", 377.680, 112.260],
  ["M9", 410.080, 100.260],
  ["M9", 410.080, 106.260],
  ["M9", 410.080, 112.260],
  ["M9", 415.480, 100.260],
  ["M9", 415.480, 106.260],
  ["M9", 415.480, 112.260],
  ["M9", 420.880, 100.260],
  ["M9", 420.880, 106.260],
  ["M9", 420.880, 112.260],
  ["M9", 453.280, 100.260],
  ["M9", 453.280, 106.260],
  ["M9", 453.280, 112.260],
  ["M9", 458.680, 100.260],
  ["M9", 458.680, 106.260],
  ["M9", 458.680, 112.260],
  ["M9", 464.080, 100.260],
  ["M9", 464.080, 106.260],
  ["M9", 464.080, 112.260],
  ["M9", 496.480, 100.260],
  ["M9", 496.480, 106.260],
  ["M9", 496.480, 112.260],
  ["M9", 501.880, 100.260],
  ["M9", 501.880, 106.260],
  ["M9", 501.880, 112.260],
  ["M9", 507.280, 100.260],
  ["M9", 507.280, 106.260],
  ["M9", 507.280, 112.260],
  ["M9", 539.680, 100.260],
  ["M9", 539.680, 106.260],
  ["M9", 539.680, 112.260],
  ["M9", 545.080, 100.260],
  ["M9", 545.080, 106.260],
  ["M9", 545.080, 112.260],
  ["M9", 550.480, 100.260],
  ["M9", 550.480, 106.260],
  ["M9", 550.480, 112.260],
  ["M9", 582.880, 100.260],
  ["M9", 582.880, 106.260],
  ["M9", 582.880, 112.260],
  ["M9", 588.280, 100.260],
  ["M9", 588.280, 106.260],
  ["M9", 588.280, 112.260],
  ["M9", 593.680, 100.260],
  ["M9", 593.680, 106.260],
  ["M9", 593.680, 112.260],
  ["M9", 626.080, 100.260],
  ["M9", 626.080, 106.260],
  ["M9", 626.080, 112.260],
  ["M9", 631.480, 100.260],
  ["M9", 631.480, 106.260],
  ["M9", 631.480, 112.260],
  ["M9", 636.880, 100.260],
  ["M9", 636.880, 106.260],
  ["M9", 636.880, 112.260],
  ["M9", 669.280, 100.260],
  ["M9", 669.280, 106.260],
  ["M9", 669.280, 112.260],
  ["M9", 674.680, 100.260],
  ["M9", 674.680, 106.260],
  ["M9", 674.680, 112.260],
  ["M9", 680.080, 100.260],
  ["M9", 680.080, 106.260],
  ["M9", 680.080, 112.260],
  ["M9", 21.280, 160.260],
  ["M9", 21.280, 166.260],
  ["M9", 21.280, 172.260],
  ["M9", 26.680, 160.260],
  ["M9", 26.680, 166.260],
  ["M9", 26.680, 172.260],
  ["M9", 32.080, 160.260],
  ["M9", 32.080, 166.260],
  ["M9", 32.080, 172.260],
  ["M9", 64.480, 160.260],
  ["M9", 64.480, 166.260],
  ["M9", 64.480, 172.260],
  ["M9", 69.880, 160.260],
  ["M9", 69.880, 166.260],
  ["M9", 69.880, 172.260],
  ["M9", 75.280, 160.260],
  ["M9", 75.280, 166.260],
  ["M9", 75.280, 172.260],
  ["M9", 107.680, 160.260],
  ["M9", 107.680, 166.260],
  ["M9", 107.680, 172.260],
  ["M9", 113.080, 160.260],
  ["M9", 113.080, 166.260],
  ["M9", 113.080, 172.260],
  ["M9", 118.480, 160.260],
  ["M9", 118.480, 166.260],
  ["M9", 118.480, 172.260],
  ["M9", 150.880, 160.260],
  ["M9", 150.880, 166.260],
  ["M9", 150.880, 172.260],
  ["M9", 156.280, 160.260],
  ["M9", 156.280, 166.260],
  ["M9", 156.280, 172.260],
  ["M9", 161.680, 160.260],
  ["M9", 161.680, 166.260],
  ["M9", 161.680, 172.260],
  ["M9", 194.080, 160.260],
  ["M9", 194.080, 166.260],
  ["M9", 194.080, 172.260],
  ["M9", 199.480, 160.260],
  ["M9", 199.480, 166.260],
  ["M9", 199.480, 172.260],
  ["M9", 204.880, 160.260],
  ["M9", 204.880, 166.260],
  ["M9", 204.880, 172.260],
  ["M9", 237.280, 160.260],
  ["M9", 237.280, 166.260],
  ["M9", 237.280, 172.260],
  ["M9", 242.680, 160.260],
  ["M9", 242.680, 166.260],
  ["M9", 242.680, 172.260],
  ["M9", 248.080, 160.260],
  ["M9", 248.080, 166.260],
  ["M9", 248.080, 172.260],
  ["M9", 280.480, 160.260],
  ["M9", 280.480, 166.260],
  ["M9", 280.480, 172.260],
  ["M9", 285.880, 160.260],
  ["M9", 285.880, 166.260],
  ["M9", 285.880, 172.260],
  ["M9", 291.280, 160.260],
  ["M9", 291.280, 166.260],
  ["M9", 291.280, 172.260],
  ["M9", 323.680, 160.260],
  ["M9", 323.680, 166.260],
  ["M9", 323.680, 172.260],
  ["M9", 329.080, 160.260],
  ["M9", 329.080, 166.260],
  ["M9", 329.080, 172.260],
  ["M9", 334.480, 160.260],
  ["M9", 334.480, 166.260],
  ["M9", 334.480, 172.260],
  ["M9", 366.880, 160.260],
  ["M9", 366.880, 166.260],
  ["M9", 366.880, 172.260],
  ["M9", 372.280, 160.260],
  ["M9", 372.280, 166.260],
  ["M9", 372.280, 172.260],
  ["M9", 377.680, 160.260],
  ["M9", 377.680, 166.260],
  ["M9", 377.680, 172.260],
  ["M9", 410.080, 160.260],
  ["M9", 410.080, 166.260],
  ["M9", 410.080, 172.260],
  ["M9", 415.480, 160.260],
  ["M9", 415.480, 166.260],
  ["M9", 415.480, 172.260],
  ["M9", 420.880, 160.260],
  ["M9", 420.880, 166.260],
  ["M9", 420.880, 172.260],
  ["M9", 453.280, 160.260],
  ["M9", 453.280, 166.260],
  ["M9", 453.280, 172.260],
  ["M9", 458.680, 160.260],
  ["M9", 458.680, 166.260],
  ["M9", 458.680, 172.260],
  ["M9", 464.080, 160.260],
  ["M9", 464.080, 166.260],
  ["M9", 464.080, 172.260],
  ["M9", 496.480, 160.260],
  ["M9", 496.480, 166.260],
  ["M9", 496.480, 172.260],
  ["M9", 501.880, 160.260],
  ["M9", 501.880, 166.260],
  ["M9", 501.880, 172.260],
  ["M9", 507.280, 160.260],
  ["M9", 507.280, 166.260],
  ["M9", 507.280, 172.260],
  ["M9", 539.680, 160.260],
  ["M9", 539.680, 166.260],
  ["M9", 539.680, 172.260],
  ["M9", 545.080, 160.260],
  ["M9", 545.080, 166.260],
  ["M9", 545.080, 172.260],
  ["M9", 550.480, 160.260],
  ["M9", 550.480, 166.260],
  ["M9", 550.480, 172.260],
  ["M9", 582.880, 160.260],
  ["M9", 582.880, 166.260],
  ["M9", 582.880, 172.260],
  ["M9", 588.280, 160.260],
  ["M9", 588.280, 166.260],
  ["M9", 588.280, 172.260],
  ["M9", 593.680, 160.260],
  ["M9", 593.680, 166.260],
  ["M9", 593.680, 172.260],
  ["M9", 626.080, 160.260],
  ["M9", 626.080, 166.260],
  ["M9", 626.080, 172.260],
  ["M9", 631.480, 160.260],
  ["M9", 631.480, 166.260],
  ["M9", 631.480, 172.260],
  ["M9", 636.880, 160.260],
  ["M9", 636.880, 166.260],
  ["M9", 636.880, 172.260],
  ["M9", 669.280, 160.260],
  ["M9", 669.280, 166.260],
  ["M9", 669.280, 172.260],
  ["M9", 674.680, 160.260],
  ["M9", 674.680, 166.260],
  ["M9", 674.680, 172.260],
  ["M9", 680.080, 160.260],
  ["M9", 680.080, 166.260],
  ["M9", 680.080, 172.260],
]

# Budgets for the ports that the specification's table leaves out. Test and
# reset ports get 40% of their clock's period. In shift mode the stream and
# ring ports keep their functional budgets, which the shift SDC applies too.
[[timing.port]]
name = "ring_in_ready"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rx*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "hw*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cpl*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rel*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/rsc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsc_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.sv"]

[[macro]]
name = "rsc_port"
lef = "$port_views/rsc_port.lef"
gds = "$port_flow/rsc_port/results/asap7/rsc_port/base/6_final.gds"
lib = { slow = "$port_views/rsc_port_slow.lib", fast = "$port_views/rsc_port_fast.lib", typical = "$port_views/rsc_port_typical.lib" }

# Host-write lane descriptors (Interface, "Lane descriptor"): lane 0 carries
# a beat on every valid beat, stream 0 serves ports 0 and 1, and stream 1
# ports 2 and 3, so these bits never change.
[[allow]]
what = "constant_output"
names = ["hw0_tuser[0]", "hw1_tuser[0]"]
reason = "lane 0's valid bit is set on every host-write beat"

[[allow]]
what = "constant_output"
names = ["hw0_tuser[2]", "hw0_tuser[66]", "hw1_tuser[2]"]
reason = "bit 1 of a lane's port field is 0 on the stream of ports 0 and 1, and 1 in lane 0 of the stream of ports 2 and 3, where lane 0 always carries a beat"

# Top ring node: the same request/acknowledge crossing with held data as a
# partition's (rtl/lib/rsc_req_ack.sv), and four status flags, each a
# register of its own into a two-stage synchroniser.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_req_ack.req_q", "u_ring.u_req_ack.ack_q", "u_ring.core_ready_q", "u_ring.u_empty0_sync.d", "u_ring.u_empty1_sync.d", "u_ring.u_live0_sync.d", "u_ring.u_live1_sync.d"]
reason = "request and acknowledge of the ring node's handshake, the core's ready flag and the pairs' live and empty flags, each into a two-stage synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.sync_q1"]
reason = "core reset, asserted asynchronously and released through its synchroniser"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.sync_q1"]
reason = "ring reset, asserted asynchronously and released through its synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ring.core_addr", "u_ring.core_write", "u_ring.core_wdata"]
reason = "ring-side request data, held while req is up and read in the core clock (slot enables, read data select) only on the synchronised req"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hs_rdata", "u_ring.hs_error"]
to = ["chain_data"]
reason = "core-side response data, held while ack is up and read in the ring clock only on the synchronised ack"

# In functional mode scan_en is held at 0, so the scan inputs reach only
# deselected SI pins inside the partitions; the shift mode times them.
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["scan_in"]
to = ["u_port*.scan_in"]
reason = "scan inputs feed only scan flops' SI pins, deselected by the held scan_en in functional mode; their setup is left to the shift mode"

# scan chains are stitched by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan flops are swapped in and chained after placement"
