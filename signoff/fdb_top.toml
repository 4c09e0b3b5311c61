# Top level sign-off
include = "signoff/fdb_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/fdb_top/synth/fdb_top.v"
odb = "build/fdb_top/final/fdb_top.odb"
gds = "build/fdb_top/final/fdb_top.gds"

# package bumps on M9: 16 um pads at a 50 um pitch for each rail, the VSS
# grid half a pitch off the VDD grid in x and y; each pad feeds the M9
# straps of its rail that lie under it, at points 4 um apart
[power]
sources.VDD = [
  ["M9", 17.200, 8.040], ["M9", 17.200, 12.040], ["M9", 17.200, 16.040], ["M9", 17.200, 20.040],
  ["M9", 6.400, 8.040], ["M9", 6.400, 12.040], ["M9", 6.400, 16.040], ["M9", 6.400, 20.040],
  ["M9", 17.200, 58.040], ["M9", 17.200, 62.040], ["M9", 17.200, 66.040], ["M9", 17.200, 70.040],
  ["M9", 6.400, 58.040], ["M9", 6.400, 62.040], ["M9", 6.400, 66.040], ["M9", 6.400, 70.040],
  ["M9", 17.200, 108.040], ["M9", 17.200, 112.040], ["M9", 17.200, 116.040], ["M9", 17.200, 120.040],
  ["M9", 6.400, 108.040], ["M9", 6.400, 112.040], ["M9", 6.400, 116.040], ["M9", 6.400, 120.040],
  ["M9", 17.200, 158.040], ["M9", 17.200, 162.040], ["M9", 17.200, 166.040], ["M9", 17.200, 170.040],
  ["M9", 6.400, 158.040], ["M9", 6.400, 162.040], ["M9", 6.400, 166.040], ["M9", 6.400, 170.040],
  ["M9", 17.200, 208.040], ["M9", 17.200, 212.040], ["M9", 17.200, 216.040], ["M9", 17.200, 220.040],
  ["M9", 6.400, 208.040], ["M9", 6.400, 212.040], ["M9", 6.400, 216.040], ["M9", 6.400, 220.040],
  ["M9", 17.200, 258.040], ["M9", 17.200, 262.040], ["M9", 17.200, 266.040], ["M9", 17.200, 270.040],
  ["M9", 6.400, 258.040], ["M9", 6.400, 262.040], ["M9", 6.400, 266.040], ["M9", 6.400, 270.040],
  ["M9", 17.200, 308.040], ["M9", 17.200, 312.040], ["M9", 17.200, 316.040], ["M9", 17.200, 320.040],
  ["M9", 6.400, 308.040], ["M9", 6.400, 312.040], ["M9", 6.400, 316.040], ["M9", 6.400, 320.040],
  ["M9", 17.200, 358.040], ["M9", 17.200, 362.040], ["M9", 17.200, 366.040], ["M9", 17.200, 370.040],
  ["M9", 6.400, 358.040], ["M9", 6.400, 362.040], ["M9", 6.400, 366.040], ["M9", 6.400, 370.040],
  ["M9", 17.200, 408.040], ["M9", 17.200, 412.040], ["M9", 17.200, 416.040], ["M9", 17.200, 420.040],
  ["M9", 6.400, 408.040], ["M9", 6.400, 412.040], ["M9", 6.400, 416.040], ["M9", 6.400, 420.040],
  ["M9", 17.200, 458.040], ["M9", 17.200, 462.040], ["M9", 17.200, 466.040], ["M9", 17.200, 470.040],
  ["M9", 6.400, 458.040], ["M9", 6.400, 462.040], ["M9", 6.400, 466.040], ["M9", 6.400, 470.040],
  ["M9", 17.200, 508.040], ["M9", 17.200, 512.040], ["M9", 17.200, 516.040], ["M9", 17.200, 520.040],
  ["M9", 6.400, 508.040], ["M9", 6.400, 512.040], ["M9", 6.400, 516.040], ["M9", 6.400, 520.040],
  ["M9", 17.200, 558.040], ["M9", 17.200, 562.040], ["M9", 17.200, 566.040], ["M9", 17.200, 570.040],
  ["M9", 6.400, 558.040], ["M9", 6.400, 562.040], ["M9", 6.400, 566.040], ["M9", 6.400, 570.040],
  ["M9", 17.200, 608.040], ["M9", 17.200, 612.040], ["M9", 17.200, 616.040], ["M9", 17.200, 620.040],
  ["M9", 6.400, 608.040], ["M9", 6.400, 612.040], ["M9", 6.400, 616.040], ["M9", 6.400, 620.040],
  ["M9", 17.200, 658.040], ["M9", 17.200, 662.040], ["M9", 17.200, 666.040], ["M9", 17.200, 670.040],
  ["M9", 6.400, 658.040], ["M9", 6.400, 662.040], ["M9", 6.400, 666.040], ["M9", 6.400, 670.040],
  ["M9", 17.200, 708.040], ["M9", 17.200, 712.040], ["M9", 17.200, 716.040], ["M9", 17.200, 720.040],
  ["M9", 6.400, 708.040], ["M9", 6.400, 712.040], ["M9", 6.400, 716.040], ["M9", 6.400, 720.040],
  ["M9", 17.200, 758.040], ["M9", 17.200, 762.040], ["M9", 17.200, 766.040], ["M9", 17.200, 770.040],
  ["M9", 6.400, 758.040], ["M9", 6.400, 762.040], ["M9", 6.400, 766.040], ["M9", 6.400, 770.040],
  ["M9", 60.400, 8.040], ["M9", 60.400, 12.040], ["M9", 60.400, 16.040], ["M9", 60.400, 20.040],
  ["M9", 60.400, 58.040], ["M9", 60.400, 62.040], ["M9", 60.400, 66.040], ["M9", 60.400, 70.040],
  ["M9", 60.400, 108.040], ["M9", 60.400, 112.040], ["M9", 60.400, 116.040], ["M9", 60.400, 120.040],
  ["M9", 60.400, 158.040], ["M9", 60.400, 162.040], ["M9", 60.400, 166.040], ["M9", 60.400, 170.040],
  ["M9", 60.400, 208.040], ["M9", 60.400, 212.040], ["M9", 60.400, 216.040], ["M9", 60.400, 220.040],
  ["M9", 60.400, 258.040], ["M9", 60.400, 262.040], ["M9", 60.400, 266.040], ["M9", 60.400, 270.040],
  ["M9", 60.400, 308.040], ["M9", 60.400, 312.040], ["M9", 60.400, 316.040], ["M9", 60.400, 320.040],
  ["M9", 60.400, 358.040], ["M9", 60.400, 362.040], ["M9", 60.400, 366.040], ["M9", 60.400, 370.040],
  ["M9", 60.400, 408.040], ["M9", 60.400, 412.040], ["M9", 60.400, 416.040], ["M9", 60.400, 420.040],
  ["M9", 60.400, 458.040], ["M9", 60.400, 462.040], ["M9", 60.400, 466.040], ["M9", 60.400, 470.040],
  ["M9", 60.400, 508.040], ["M9", 60.400, 512.040], ["M9", 60.400, 516.040], ["M9", 60.400, 520.040],
  ["M9", 60.400, 558.040], ["M9", 60.400, 562.040], ["M9", 60.400, 566.040], ["M9", 60.400, 570.040],
  ["M9", 60.400, 608.040], ["M9", 60.400, 612.040], ["M9", 60.400, 616.040], ["M9", 60.400, 620.040],
  ["M9", 60.400, 658.040], ["M9", 60.400, 662.040], ["M9", 60.400, 666.040], ["M9", 60.400, 670.040],
  ["M9", 60.400, 708.040], ["M9", 60.400, 712.040], ["M9", 60.400, 716.040], ["M9", 60.400, 720.040],
  ["M9", 60.400, 758.040], ["M9", 60.400, 762.040], ["M9", 60.400, 766.040], ["M9", 60.400, 770.040],
  ["M9", 114.400, 8.040], ["M9", 114.400, 12.040], ["M9", 114.400, 16.040], ["M9", 114.400, 20.040],
  ["M9", 114.400, 58.040], ["M9", 114.400, 62.040], ["M9", 114.400, 66.040], ["M9", 114.400, 70.040],
  ["M9", 114.400, 108.040], ["M9", 114.400, 112.040], ["M9", 114.400, 116.040], ["M9", 114.400, 120.040],
  ["M9", 114.400, 158.040], ["M9", 114.400, 162.040], ["M9", 114.400, 166.040], ["M9", 114.400, 170.040],
  ["M9", 114.400, 208.040], ["M9", 114.400, 212.040], ["M9", 114.400, 216.040], ["M9", 114.400, 220.040],
  ["M9", 114.400, 258.040], ["M9", 114.400, 262.040], ["M9", 114.400, 266.040], ["M9", 114.400, 270.040],
  ["M9", 114.400, 308.040], ["M9", 114.400, 312.040], ["M9", 114.400, 316.040], ["M9", 114.400, 320.040],
  ["M9", 114.400, 358.040], ["M9", 114.400, 362.040], ["M9", 114.400, 366.040], ["M9", 114.400, 370.040],
  ["M9", 114.400, 408.040], ["M9", 114.400, 412.040], ["M9", 114.400, 416.040], ["M9", 114.400, 420.040],
  ["M9", 114.400, 458.040], ["M9", 114.400, 462.040], ["M9", 114.400, 466.040], ["M9", 114.400, 470.040],
  ["M9", 114.400, 508.040], ["M9", 114.400, 512.040], ["M9", 114.400, 516.040], ["M9", 114.400, 520.040],
  ["M9", 114.400, 558.040], ["M9", 114.400, 562.040], ["M9", 114.400, 566.040], ["M9", 114.400, 570.040],
  ["M9", 114.400, 608.040], ["M9", 114.400, 612.040], ["M9", 114.400, 616.040], ["M9", 114.400, 620.040],
  ["M9", 114.400, 658.040], ["M9", 114.400, 662.040], ["M9", 114.400, 666.040], ["M9", 114.400, 670.040],
  ["M9", 114.400, 708.040], ["M9", 114.400, 712.040], ["M9", 114.400, 716.040], ["M9", 114.400, 720.040],
  ["M9", 114.400, 758.040], ["M9", 114.400, 762.040], ["M9", 114.400, 766.040], ["M9", 114.400, 770.040],
  ["M9", 168.400, 8.040], ["M9", 168.400, 12.040], ["M9", 168.400, 16.040], ["M9", 168.400, 20.040],
  ["M9", 157.600, 8.040], ["M9", 157.600, 12.040], ["M9", 157.600, 16.040], ["M9", 157.600, 20.040],
  ["M9", 168.400, 58.040], ["M9", 168.400, 62.040], ["M9", 168.400, 66.040], ["M9", 168.400, 70.040],
  ["M9", 157.600, 58.040], ["M9", 157.600, 62.040], ["M9", 157.600, 66.040], ["M9", 157.600, 70.040],
  ["M9", 168.400, 108.040], ["M9", 168.400, 112.040], ["M9", 168.400, 116.040], ["M9", 168.400, 120.040],
  ["M9", 157.600, 108.040], ["M9", 157.600, 112.040], ["M9", 157.600, 116.040], ["M9", 157.600, 120.040],
  ["M9", 168.400, 158.040], ["M9", 168.400, 162.040], ["M9", 168.400, 166.040], ["M9", 168.400, 170.040],
  ["M9", 157.600, 158.040], ["M9", 157.600, 162.040], ["M9", 157.600, 166.040], ["M9", 157.600, 170.040],
  ["M9", 168.400, 208.040], ["M9", 168.400, 212.040], ["M9", 168.400, 216.040], ["M9", 168.400, 220.040],
  ["M9", 157.600, 208.040], ["M9", 157.600, 212.040], ["M9", 157.600, 216.040], ["M9", 157.600, 220.040],
  ["M9", 168.400, 258.040], ["M9", 168.400, 262.040], ["M9", 168.400, 266.040], ["M9", 168.400, 270.040],
  ["M9", 157.600, 258.040], ["M9", 157.600, 262.040], ["M9", 157.600, 266.040], ["M9", 157.600, 270.040],
  ["M9", 168.400, 308.040], ["M9", 168.400, 312.040], ["M9", 168.400, 316.040], ["M9", 168.400, 320.040],
  ["M9", 157.600, 308.040], ["M9", 157.600, 312.040], ["M9", 157.600, 316.040], ["M9", 157.600, 320.040],
  ["M9", 168.400, 358.040], ["M9", 168.400, 362.040], ["M9", 168.400, 366.040], ["M9", 168.400, 370.040],
  ["M9", 157.600, 358.040], ["M9", 157.600, 362.040], ["M9", 157.600, 366.040], ["M9", 157.600, 370.040],
  ["M9", 168.400, 408.040], ["M9", 168.400, 412.040], ["M9", 168.400, 416.040], ["M9", 168.400, 420.040],
  ["M9", 157.600, 408.040], ["M9", 157.600, 412.040], ["M9", 157.600, 416.040], ["M9", 157.600, 420.040],
  ["M9", 168.400, 458.040], ["M9", 168.400, 462.040], ["M9", 168.400, 466.040], ["M9", 168.400, 470.040],
  ["M9", 157.600, 458.040], ["M9", 157.600, 462.040], ["M9", 157.600, 466.040], ["M9", 157.600, 470.040],
  ["M9", 168.400, 508.040], ["M9", 168.400, 512.040], ["M9", 168.400, 516.040], ["M9", 168.400, 520.040],
  ["M9", 157.600, 508.040], ["M9", 157.600, 512.040], ["M9", 157.600, 516.040], ["M9", 157.600, 520.040],
  ["M9", 168.400, 558.040], ["M9", 168.400, 562.040], ["M9", 168.400, 566.040], ["M9", 168.400, 570.040],
  ["M9", 157.600, 558.040], ["M9", 157.600, 562.040], ["M9", 157.600, 566.040], ["M9", 157.600, 570.040],
  ["M9", 168.400, 608.040], ["M9", 168.400, 612.040], ["M9", 168.400, 616.040], ["M9", 168.400, 620.040],
  ["M9", 157.600, 608.040], ["M9", 157.600, 612.040], ["M9", 157.600, 616.040], ["M9", 157.600, 620.040],
  ["M9", 168.400, 658.040], ["M9", 168.400, 662.040], ["M9", 168.400, 666.040], ["M9", 168.400, 670.040],
  ["M9", 157.600, 658.040], ["M9", 157.600, 662.040], ["M9", 157.600, 666.040], ["M9", 157.600, 670.040],
  ["M9", 168.400, 708.040], ["M9", 168.400, 712.040], ["M9", 168.400, 716.040], ["M9", 168.400, 720.040],
  ["M9", 157.600, 708.040], ["M9", 157.600, 712.040], ["M9", 157.600, 716.040], ["M9", 157.600, 720.040],
  ["M9", 168.400, 758.040], ["M9", 168.400, 762.040], ["M9", 168.400, 766.040], ["M9", 168.400, 770.040],
  ["M9", 157.600, 758.040], ["M9", 157.600, 762.040], ["M9", 157.600, 766.040], ["M9", 157.600, 770.040],
  ["M9", 211.600, 8.040], ["M9", 211.600, 12.040], ["M9", 211.600, 16.040], ["M9", 211.600, 20.040],
  ["M9", 211.600, 58.040], ["M9", 211.600, 62.040], ["M9", 211.600, 66.040], ["M9", 211.600, 70.040],
  ["M9", 211.600, 108.040], ["M9", 211.600, 112.040], ["M9", 211.600, 116.040], ["M9", 211.600, 120.040],
  ["M9", 211.600, 158.040], ["M9", 211.600, 162.040], ["M9", 211.600, 166.040], ["M9", 211.600, 170.040],
  ["M9", 211.600, 208.040], ["M9", 211.600, 212.040], ["M9", 211.600, 216.040], ["M9", 211.600, 220.040],
  ["M9", 211.600, 258.040], ["M9", 211.600, 262.040], ["M9", 211.600, 266.040], ["M9", 211.600, 270.040],
  ["M9", 211.600, 308.040], ["M9", 211.600, 312.040], ["M9", 211.600, 316.040], ["M9", 211.600, 320.040],
  ["M9", 211.600, 358.040], ["M9", 211.600, 362.040], ["M9", 211.600, 366.040], ["M9", 211.600, 370.040],
  ["M9", 211.600, 408.040], ["M9", 211.600, 412.040], ["M9", 211.600, 416.040], ["M9", 211.600, 420.040],
  ["M9", 211.600, 458.040], ["M9", 211.600, 462.040], ["M9", 211.600, 466.040], ["M9", 211.600, 470.040],
  ["M9", 211.600, 508.040], ["M9", 211.600, 512.040], ["M9", 211.600, 516.040], ["M9", 211.600, 520.040],
  ["M9", 211.600, 558.040], ["M9", 211.600, 562.040], ["M9", 211.600, 566.040], ["M9", 211.600, 570.040],
  ["M9", 211.600, 608.040], ["M9", 211.600, 612.040], ["M9", 211.600, 616.040], ["M9", 211.600, 620.040],
  ["M9", 211.600, 658.040], ["M9", 211.600, 662.040], ["M9", 211.600, 666.040], ["M9", 211.600, 670.040],
  ["M9", 211.600, 708.040], ["M9", 211.600, 712.040], ["M9", 211.600, 716.040], ["M9", 211.600, 720.040],
  ["M9", 211.600, 758.040], ["M9", 211.600, 762.040], ["M9", 211.600, 766.040], ["M9", 211.600, 770.040],
  ["M9", 265.600, 8.040], ["M9", 265.600, 12.040], ["M9", 265.600, 16.040], ["M9", 265.600, 20.040],
  ["M9", 265.600, 58.040], ["M9", 265.600, 62.040], ["M9", 265.600, 66.040], ["M9", 265.600, 70.040],
  ["M9", 265.600, 108.040], ["M9", 265.600, 112.040], ["M9", 265.600, 116.040], ["M9", 265.600, 120.040],
  ["M9", 265.600, 158.040], ["M9", 265.600, 162.040], ["M9", 265.600, 166.040], ["M9", 265.600, 170.040],
  ["M9", 265.600, 208.040], ["M9", 265.600, 212.040], ["M9", 265.600, 216.040], ["M9", 265.600, 220.040],
  ["M9", 265.600, 258.040], ["M9", 265.600, 262.040], ["M9", 265.600, 266.040], ["M9", 265.600, 270.040],
  ["M9", 265.600, 308.040], ["M9", 265.600, 312.040], ["M9", 265.600, 316.040], ["M9", 265.600, 320.040],
  ["M9", 265.600, 358.040], ["M9", 265.600, 362.040], ["M9", 265.600, 366.040], ["M9", 265.600, 370.040],
  ["M9", 265.600, 408.040], ["M9", 265.600, 412.040], ["M9", 265.600, 416.040], ["M9", 265.600, 420.040],
  ["M9", 265.600, 458.040], ["M9", 265.600, 462.040], ["M9", 265.600, 466.040], ["M9", 265.600, 470.040],
  ["M9", 265.600, 508.040], ["M9", 265.600, 512.040], ["M9", 265.600, 516.040], ["M9", 265.600, 520.040],
  ["M9", 265.600, 558.040], ["M9", 265.600, 562.040], ["M9", 265.600, 566.040], ["M9", 265.600, 570.040],
  ["M9", 265.600, 608.040], ["M9", 265.600, 612.040], ["M9", 265.600, 616.040], ["M9", 265.600, 620.040],
  ["M9", 265.600, 658.040], ["M9", 265.600, 662.040], ["M9", 265.600, 666.040], ["M9", 265.600, 670.040],
  ["M9", 265.600, 708.040], ["M9", 265.600, 712.040], ["M9", 265.600, 716.040], ["M9", 265.600, 720.040],
  ["M9", 265.600, 758.040], ["M9", 265.600, 762.040], ["M9", 265.600, 766.040], ["M9", 265.600, 770.040],
]
sources.VSS = [
  ["M9", 44.200, 33.040], ["M9", 44.200, 37.040], ["M9", 44.200, 41.040], ["M9", 44.200, 45.040],
  ["M9", 33.400, 33.040], ["M9", 33.400, 37.040], ["M9", 33.400, 41.040], ["M9", 33.400, 45.040],
  ["M9", 44.200, 83.040], ["M9", 44.200, 87.040], ["M9", 44.200, 91.040], ["M9", 44.200, 95.040],
  ["M9", 33.400, 83.040], ["M9", 33.400, 87.040], ["M9", 33.400, 91.040], ["M9", 33.400, 95.040],
  ["M9", 44.200, 133.040], ["M9", 44.200, 137.040], ["M9", 44.200, 141.040], ["M9", 44.200, 145.040],
  ["M9", 33.400, 133.040], ["M9", 33.400, 137.040], ["M9", 33.400, 141.040], ["M9", 33.400, 145.040],
  ["M9", 44.200, 183.040], ["M9", 44.200, 187.040], ["M9", 44.200, 191.040], ["M9", 44.200, 195.040],
  ["M9", 33.400, 183.040], ["M9", 33.400, 187.040], ["M9", 33.400, 191.040], ["M9", 33.400, 195.040],
  ["M9", 44.200, 233.040], ["M9", 44.200, 237.040], ["M9", 44.200, 241.040], ["M9", 44.200, 245.040],
  ["M9", 33.400, 233.040], ["M9", 33.400, 237.040], ["M9", 33.400, 241.040], ["M9", 33.400, 245.040],
  ["M9", 44.200, 283.040], ["M9", 44.200, 287.040], ["M9", 44.200, 291.040], ["M9", 44.200, 295.040],
  ["M9", 33.400, 283.040], ["M9", 33.400, 287.040], ["M9", 33.400, 291.040], ["M9", 33.400, 295.040],
  ["M9", 44.200, 333.040], ["M9", 44.200, 337.040], ["M9", 44.200, 341.040], ["M9", 44.200, 345.040],
  ["M9", 33.400, 333.040], ["M9", 33.400, 337.040], ["M9", 33.400, 341.040], ["M9", 33.400, 345.040],
  ["M9", 44.200, 383.040], ["M9", 44.200, 387.040], ["M9", 44.200, 391.040], ["M9", 44.200, 395.040],
  ["M9", 33.400, 383.040], ["M9", 33.400, 387.040], ["M9", 33.400, 391.040], ["M9", 33.400, 395.040],
  ["M9", 44.200, 433.040], ["M9", 44.200, 437.040], ["M9", 44.200, 441.040], ["M9", 44.200, 445.040],
  ["M9", 33.400, 433.040], ["M9", 33.400, 437.040], ["M9", 33.400, 441.040], ["M9", 33.400, 445.040],
  ["M9", 44.200, 483.040], ["M9", 44.200, 487.040], ["M9", 44.200, 491.040], ["M9", 44.200, 495.040],
  ["M9", 33.400, 483.040], ["M9", 33.400, 487.040], ["M9", 33.400, 491.040], ["M9", 33.400, 495.040],
  ["M9", 44.200, 533.040], ["M9", 44.200, 537.040], ["M9", 44.200, 541.040], ["M9", 44.200, 545.040],
  ["M9", 33.400, 533.040], ["M9", 33.400, 537.040], ["M9", 33.400, 541.040], ["M9", 33.400, 545.040],
  ["M9", 44.200, 583.040], ["M9", 44.200, 587.040], ["M9", 44.200, 591.040], ["M9", 44.200, 595.040],
  ["M9", 33.400, 583.040], ["M9", 33.400, 587.040], ["M9", 33.400, 591.040], ["M9", 33.400, 595.040],
  ["M9", 44.200, 633.040], ["M9", 44.200, 637.040], ["M9", 44.200, 641.040], ["M9", 44.200, 645.040],
  ["M9", 33.400, 633.040], ["M9", 33.400, 637.040], ["M9", 33.400, 641.040], ["M9", 33.400, 645.040],
  ["M9", 44.200, 683.040], ["M9", 44.200, 687.040], ["M9", 44.200, 691.040], ["M9", 44.200, 695.040],
  ["M9", 33.400, 683.040], ["M9", 33.400, 687.040], ["M9", 33.400, 691.040], ["M9", 33.400, 695.040],
  ["M9", 44.200, 733.040], ["M9", 44.200, 737.040], ["M9", 44.200, 741.040], ["M9", 44.200, 745.040],
  ["M9", 33.400, 733.040], ["M9", 33.400, 737.040], ["M9", 33.400, 741.040], ["M9", 33.400, 745.040],
  ["M9", 87.400, 33.040], ["M9", 87.400, 37.040], ["M9", 87.400, 41.040], ["M9", 87.400, 45.040],
  ["M9", 87.400, 83.040], ["M9", 87.400, 87.040], ["M9", 87.400, 91.040], ["M9", 87.400, 95.040],
  ["M9", 87.400, 133.040], ["M9", 87.400, 137.040], ["M9", 87.400, 141.040], ["M9", 87.400, 145.040],
  ["M9", 87.400, 183.040], ["M9", 87.400, 187.040], ["M9", 87.400, 191.040], ["M9", 87.400, 195.040],
  ["M9", 87.400, 233.040], ["M9", 87.400, 237.040], ["M9", 87.400, 241.040], ["M9", 87.400, 245.040],
  ["M9", 87.400, 283.040], ["M9", 87.400, 287.040], ["M9", 87.400, 291.040], ["M9", 87.400, 295.040],
  ["M9", 87.400, 333.040], ["M9", 87.400, 337.040], ["M9", 87.400, 341.040], ["M9", 87.400, 345.040],
  ["M9", 87.400, 383.040], ["M9", 87.400, 387.040], ["M9", 87.400, 391.040], ["M9", 87.400, 395.040],
  ["M9", 87.400, 433.040], ["M9", 87.400, 437.040], ["M9", 87.400, 441.040], ["M9", 87.400, 445.040],
  ["M9", 87.400, 483.040], ["M9", 87.400, 487.040], ["M9", 87.400, 491.040], ["M9", 87.400, 495.040],
  ["M9", 87.400, 533.040], ["M9", 87.400, 537.040], ["M9", 87.400, 541.040], ["M9", 87.400, 545.040],
  ["M9", 87.400, 583.040], ["M9", 87.400, 587.040], ["M9", 87.400, 591.040], ["M9", 87.400, 595.040],
  ["M9", 87.400, 633.040], ["M9", 87.400, 637.040], ["M9", 87.400, 641.040], ["M9", 87.400, 645.040],
  ["M9", 87.400, 683.040], ["M9", 87.400, 687.040], ["M9", 87.400, 691.040], ["M9", 87.400, 695.040],
  ["M9", 87.400, 733.040], ["M9", 87.400, 737.040], ["M9", 87.400, 741.040], ["M9", 87.400, 745.040],
  ["M9", 141.400, 33.040], ["M9", 141.400, 37.040], ["M9", 141.400, 41.040], ["M9", 141.400, 45.040],
  ["M9", 130.600, 33.040], ["M9", 130.600, 37.040], ["M9", 130.600, 41.040], ["M9", 130.600, 45.040],
  ["M9", 141.400, 83.040], ["M9", 141.400, 87.040], ["M9", 141.400, 91.040], ["M9", 141.400, 95.040],
  ["M9", 130.600, 83.040], ["M9", 130.600, 87.040], ["M9", 130.600, 91.040], ["M9", 130.600, 95.040],
  ["M9", 141.400, 133.040], ["M9", 141.400, 137.040], ["M9", 141.400, 141.040], ["M9", 141.400, 145.040],
  ["M9", 130.600, 133.040], ["M9", 130.600, 137.040], ["M9", 130.600, 141.040], ["M9", 130.600, 145.040],
  ["M9", 141.400, 183.040], ["M9", 141.400, 187.040], ["M9", 141.400, 191.040], ["M9", 141.400, 195.040],
  ["M9", 130.600, 183.040], ["M9", 130.600, 187.040], ["M9", 130.600, 191.040], ["M9", 130.600, 195.040],
  ["M9", 141.400, 233.040], ["M9", 141.400, 237.040], ["M9", 141.400, 241.040], ["M9", 141.400, 245.040],
  ["M9", 130.600, 233.040], ["M9", 130.600, 237.040], ["M9", 130.600, 241.040], ["M9", 130.600, 245.040],
  ["M9", 141.400, 283.040], ["M9", 141.400, 287.040], ["M9", 141.400, 291.040], ["M9", 141.400, 295.040],
  ["M9", 130.600, 283.040], ["M9", 130.600, 287.040], ["M9", 130.600, 291.040], ["M9", 130.600, 295.040],
  ["M9", 141.400, 333.040], ["M9", 141.400, 337.040], ["M9", 141.400, 341.040], ["M9", 141.400, 345.040],
  ["M9", 130.600, 333.040], ["M9", 130.600, 337.040], ["M9", 130.600, 341.040], ["M9", 130.600, 345.040],
  ["M9", 141.400, 383.040], ["M9", 141.400, 387.040], ["M9", 141.400, 391.040], ["M9", 141.400, 395.040],
  ["M9", 130.600, 383.040], ["M9", 130.600, 387.040], ["M9", 130.600, 391.040], ["M9", 130.600, 395.040],
  ["M9", 141.400, 433.040], ["M9", 141.400, 437.040], ["M9", 141.400, 441.040], ["M9", 141.400, 445.040],
  ["M9", 130.600, 433.040], ["M9", 130.600, 437.040], ["M9", 130.600, 441.040], ["M9", 130.600, 445.040],
  ["M9", 141.400, 483.040], ["M9", 141.400, 487.040], ["M9", 141.400, 491.040], ["M9", 141.400, 495.040],
  ["M9", 130.600, 483.040], ["M9", 130.600, 487.040], ["M9", 130.600, 491.040], ["M9", 130.600, 495.040],
  ["M9", 141.400, 533.040], ["M9", 141.400, 537.040], ["M9", 141.400, 541.040], ["M9", 141.400, 545.040],
  ["M9", 130.600, 533.040], ["M9", 130.600, 537.040], ["M9", 130.600, 541.040], ["M9", 130.600, 545.040],
  ["M9", 141.400, 583.040], ["M9", 141.400, 587.040], ["M9", 141.400, 591.040], ["M9", 141.400, 595.040],
  ["M9", 130.600, 583.040], ["M9", 130.600, 587.040], ["M9", 130.600, 591.040], ["M9", 130.600, 595.040],
  ["M9", 141.400, 633.040], ["M9", 141.400, 637.040], ["M9", 141.400, 641.040], ["M9", 141.400, 645.040],
  ["M9", 130.600, 633.040], ["M9", 130.600, 637.040], ["M9", 130.600, 641.040], ["M9", 130.600, 645.040],
  ["M9", 141.400, 683.040], ["M9", 141.400, 687.040], ["M9", 141.400, 691.040], ["M9", 141.400, 695.040],
  ["M9", 130.600, 683.040], ["M9", 130.600, 687.040], ["M9", 130.600, 691.040], ["M9", 130.600, 695.040],
  ["M9", 141.400, 733.040], ["M9", 141.400, 737.040], ["M9", 141.400, 741.040], ["M9", 141.400, 745.040],
  ["M9", 130.600, 733.040], ["M9", 130.600, 737.040], ["M9", 130.600, 741.040], ["M9", 130.600, 745.040],
  ["M9", 184.600, 33.040], ["M9", 184.600, 37.040], ["M9", 184.600, 41.040], ["M9", 184.600, 45.040],
  ["M9", 184.600, 83.040], ["M9", 184.600, 87.040], ["M9", 184.600, 91.040], ["M9", 184.600, 95.040],
  ["M9", 184.600, 133.040], ["M9", 184.600, 137.040], ["M9", 184.600, 141.040], ["M9", 184.600, 145.040],
  ["M9", 184.600, 183.040], ["M9", 184.600, 187.040], ["M9", 184.600, 191.040], ["M9", 184.600, 195.040],
  ["M9", 184.600, 233.040], ["M9", 184.600, 237.040], ["M9", 184.600, 241.040], ["M9", 184.600, 245.040],
  ["M9", 184.600, 283.040], ["M9", 184.600, 287.040], ["M9", 184.600, 291.040], ["M9", 184.600, 295.040],
  ["M9", 184.600, 333.040], ["M9", 184.600, 337.040], ["M9", 184.600, 341.040], ["M9", 184.600, 345.040],
  ["M9", 184.600, 383.040], ["M9", 184.600, 387.040], ["M9", 184.600, 391.040], ["M9", 184.600, 395.040],
  ["M9", 184.600, 433.040], ["M9", 184.600, 437.040], ["M9", 184.600, 441.040], ["M9", 184.600, 445.040],
  ["M9", 184.600, 483.040], ["M9", 184.600, 487.040], ["M9", 184.600, 491.040], ["M9", 184.600, 495.040],
  ["M9", 184.600, 533.040], ["M9", 184.600, 537.040], ["M9", 184.600, 541.040], ["M9", 184.600, 545.040],
  ["M9", 184.600, 583.040], ["M9", 184.600, 587.040], ["M9", 184.600, 591.040], ["M9", 184.600, 595.040],
  ["M9", 184.600, 633.040], ["M9", 184.600, 637.040], ["M9", 184.600, 641.040], ["M9", 184.600, 645.040],
  ["M9", 184.600, 683.040], ["M9", 184.600, 687.040], ["M9", 184.600, 691.040], ["M9", 184.600, 695.040],
  ["M9", 184.600, 733.040], ["M9", 184.600, 737.040], ["M9", 184.600, 741.040], ["M9", 184.600, 745.040],
  ["M9", 238.600, 33.040], ["M9", 238.600, 37.040], ["M9", 238.600, 41.040], ["M9", 238.600, 45.040],
  ["M9", 238.600, 83.040], ["M9", 238.600, 87.040], ["M9", 238.600, 91.040], ["M9", 238.600, 95.040],
  ["M9", 238.600, 133.040], ["M9", 238.600, 137.040], ["M9", 238.600, 141.040], ["M9", 238.600, 145.040],
  ["M9", 238.600, 183.040], ["M9", 238.600, 187.040], ["M9", 238.600, 191.040], ["M9", 238.600, 195.040],
  ["M9", 238.600, 233.040], ["M9", 238.600, 237.040], ["M9", 238.600, 241.040], ["M9", 238.600, 245.040],
  ["M9", 238.600, 283.040], ["M9", 238.600, 287.040], ["M9", 238.600, 291.040], ["M9", 238.600, 295.040],
  ["M9", 238.600, 333.040], ["M9", 238.600, 337.040], ["M9", 238.600, 341.040], ["M9", 238.600, 345.040],
  ["M9", 238.600, 383.040], ["M9", 238.600, 387.040], ["M9", 238.600, 391.040], ["M9", 238.600, 395.040],
  ["M9", 238.600, 433.040], ["M9", 238.600, 437.040], ["M9", 238.600, 441.040], ["M9", 238.600, 445.040],
  ["M9", 238.600, 483.040], ["M9", 238.600, 487.040], ["M9", 238.600, 491.040], ["M9", 238.600, 495.040],
  ["M9", 238.600, 533.040], ["M9", 238.600, 537.040], ["M9", 238.600, 541.040], ["M9", 238.600, 545.040],
  ["M9", 238.600, 583.040], ["M9", 238.600, 587.040], ["M9", 238.600, 591.040], ["M9", 238.600, 595.040],
  ["M9", 238.600, 633.040], ["M9", 238.600, 637.040], ["M9", 238.600, 641.040], ["M9", 238.600, 645.040],
  ["M9", 238.600, 683.040], ["M9", 238.600, 687.040], ["M9", 238.600, 691.040], ["M9", 238.600, 695.040],
  ["M9", 238.600, 733.040], ["M9", 238.600, 737.040], ["M9", 238.600, 741.040], ["M9", 238.600, 745.040],
]

# functional mode, scan enable held low
[[mode]]
name = "func"
sdc = ["constraints/fdb_top_func.sdc"]

# scan shift at 100 MHz
[[mode]]
name = "shift"
sdc = ["constraints/fdb_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# the unused bit of the client response, tied low inside each slice
[[crossing]]
scheme = "static"
from = ["u_slice*.client_resp_data"]
to = ["gen_client[*].u_response.out_data", "gen_client[*].u_response.skid_data"]
reason = "bit 12 of the slice's client response is tied to 0 inside the slice, so its timing view has no arc from the clock and the bit looks unclocked here; it never changes"

# the slice partition, hardened once and placed eight times
[[macro]]
name = "fdb_slice"
lef = "build/fdb_slice/views/fdb_slice.lef"
gds = "build/fdb_slice/final/fdb_slice.gds"
lib = { slow = "build/fdb_slice/views/fdb_slice_slow.lib", fast = "build/fdb_slice/views/fdb_slice_fast.lib", typical = "build/fdb_slice/views/fdb_slice_typical.lib" }
report = "build/signoff/fdb_slice/report.json"

# scan flops and chains are added after synthesis
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after global placement"

[[coverage.exclude]]
module = "fdb_maint"
text = ["default: begin"]
reason = "fdb_slice raises cfg_valid only for a request flit whose op bit 2 is set, so the op of every flit that reaches this case is 4 to 7 and the four named items take it; no input reaches the default"

[[coverage.exclude]]
module = "fdb_maint"
text = ["answer_status <= flit_op[2] ? 2'd0 : STATUS_ERROR;"]
reason = "answer_now includes cfg_valid, which fdb_slice raises only for a flit whose op bit 2 is set, so flit_op[2] is 1 whenever this line runs and no input reaches the error arm"
