# Luganville-EQ cluster, top level: the common settings with the drop analysis fed at the cluster's
# bump map (the hand-off's eq_cluster.bumps.csv). A lane's check of another bump grid includes the
# common settings and its own feed points instead.
include = "signoff/eq_cluster.common.toml"

# Bumps of 16 um in ten columns at the die's width divided by ten and four rows 45 um apart, centred
# on the die, VDD and VSS alternating. Each feeds the net's M9 straps under it, at four points a strap.
[power]
# bump sources, written by scripts/bump_sources.py from the bump map and the M9 straps of pdn.tcl
# bump map (net, x, y in um): VDD 21.225 17.28, VSS 21.225 62.28, VDD 21.225 107.28, VSS 21.225 152.28, VSS 63.674 17.28, VDD 63.674 62.28, VSS 63.674 107.28, VDD 63.674 152.28, VDD 106.124 17.28, VSS 106.124 62.28, VDD 106.124 107.28, VSS 106.124 152.28, VSS 148.573 17.28, VDD 148.573 62.28, VSS 148.573 107.28, VDD 148.573 152.28, VDD 191.022 17.28, VSS 191.022 62.28, VDD 191.022 107.28, VSS 191.022 152.28, VSS 233.472 17.28, VDD 233.472 62.28, VSS 233.472 107.28, VDD 233.472 152.28, VDD 275.921 17.28, VSS 275.921 62.28, VDD 275.921 107.28, VSS 275.921 152.28, VSS 318.370 17.28, VDD 318.370 62.28, VSS 318.370 107.28, VDD 318.370 152.28, VDD 360.820 17.28, VSS 360.820 62.28, VDD 360.820 107.28, VSS 360.820 152.28, VSS 403.269 17.28, VDD 403.269 62.28, VSS 403.269 107.28, VDD 403.269 152.28
sources.VDD = [
  ["M9", 18.08, 11.28], ["M9", 18.08, 15.28], ["M9", 18.08, 19.28], ["M9", 18.08, 23.28],
  ["M9", 24.48, 11.28], ["M9", 24.48, 15.28], ["M9", 24.48, 19.28], ["M9", 24.48, 23.28],
  ["M9", 18.08, 101.28], ["M9", 18.08, 105.28], ["M9", 18.08, 109.28], ["M9", 18.08, 113.28],
  ["M9", 24.48, 101.28], ["M9", 24.48, 105.28], ["M9", 24.48, 109.28], ["M9", 24.48, 113.28],
  ["M9", 62.88, 56.28], ["M9", 62.88, 60.28], ["M9", 62.88, 64.28], ["M9", 62.88, 68.28],
  ["M9", 69.28, 56.28], ["M9", 69.28, 60.28], ["M9", 69.28, 64.28], ["M9", 69.28, 68.28],
  ["M9", 62.88, 146.28], ["M9", 62.88, 150.28], ["M9", 62.88, 154.28], ["M9", 62.88, 158.28],
  ["M9", 69.28, 146.28], ["M9", 69.28, 150.28], ["M9", 69.28, 154.28], ["M9", 69.28, 158.28],
  ["M9", 101.28, 11.28], ["M9", 101.28, 15.28], ["M9", 101.28, 19.28], ["M9", 101.28, 23.28],
  ["M9", 107.68, 11.28], ["M9", 107.68, 15.28], ["M9", 107.68, 19.28], ["M9", 107.68, 23.28],
  ["M9", 101.28, 101.28], ["M9", 101.28, 105.28], ["M9", 101.28, 109.28], ["M9", 101.28, 113.28],
  ["M9", 107.68, 101.28], ["M9", 107.68, 105.28], ["M9", 107.68, 109.28], ["M9", 107.68, 113.28],
  ["M9", 146.08, 56.28], ["M9", 146.08, 60.28], ["M9", 146.08, 64.28], ["M9", 146.08, 68.28],
  ["M9", 152.48, 56.28], ["M9", 152.48, 60.28], ["M9", 152.48, 64.28], ["M9", 152.48, 68.28],
  ["M9", 146.08, 146.28], ["M9", 146.08, 150.28], ["M9", 146.08, 154.28], ["M9", 146.08, 158.28],
  ["M9", 152.48, 146.28], ["M9", 152.48, 150.28], ["M9", 152.48, 154.28], ["M9", 152.48, 158.28],
  ["M9", 184.48, 11.28], ["M9", 184.48, 15.28], ["M9", 184.48, 19.28], ["M9", 184.48, 23.28],
  ["M9", 190.88, 11.28], ["M9", 190.88, 15.28], ["M9", 190.88, 19.28], ["M9", 190.88, 23.28],
  ["M9", 197.28, 11.28], ["M9", 197.28, 15.28], ["M9", 197.28, 19.28], ["M9", 197.28, 23.28],
  ["M9", 184.48, 101.28], ["M9", 184.48, 105.28], ["M9", 184.48, 109.28], ["M9", 184.48, 113.28],
  ["M9", 190.88, 101.28], ["M9", 190.88, 105.28], ["M9", 190.88, 109.28], ["M9", 190.88, 113.28],
  ["M9", 197.28, 101.28], ["M9", 197.28, 105.28], ["M9", 197.28, 109.28], ["M9", 197.28, 113.28],
  ["M9", 229.28, 56.28], ["M9", 229.28, 60.28], ["M9", 229.28, 64.28], ["M9", 229.28, 68.28],
  ["M9", 235.68, 56.28], ["M9", 235.68, 60.28], ["M9", 235.68, 64.28], ["M9", 235.68, 68.28],
  ["M9", 229.28, 146.28], ["M9", 229.28, 150.28], ["M9", 229.28, 154.28], ["M9", 229.28, 158.28],
  ["M9", 235.68, 146.28], ["M9", 235.68, 150.28], ["M9", 235.68, 154.28], ["M9", 235.68, 158.28],
  ["M9", 274.08, 11.28], ["M9", 274.08, 15.28], ["M9", 274.08, 19.28], ["M9", 274.08, 23.28],
  ["M9", 280.48, 11.28], ["M9", 280.48, 15.28], ["M9", 280.48, 19.28], ["M9", 280.48, 23.28],
  ["M9", 274.08, 101.28], ["M9", 274.08, 105.28], ["M9", 274.08, 109.28], ["M9", 274.08, 113.28],
  ["M9", 280.48, 101.28], ["M9", 280.48, 105.28], ["M9", 280.48, 109.28], ["M9", 280.48, 113.28],
  ["M9", 312.48, 56.28], ["M9", 312.48, 60.28], ["M9", 312.48, 64.28], ["M9", 312.48, 68.28],
  ["M9", 318.88, 56.28], ["M9", 318.88, 60.28], ["M9", 318.88, 64.28], ["M9", 318.88, 68.28],
  ["M9", 325.28, 56.28], ["M9", 325.28, 60.28], ["M9", 325.28, 64.28], ["M9", 325.28, 68.28],
  ["M9", 312.48, 146.28], ["M9", 312.48, 150.28], ["M9", 312.48, 154.28], ["M9", 312.48, 158.28],
  ["M9", 318.88, 146.28], ["M9", 318.88, 150.28], ["M9", 318.88, 154.28], ["M9", 318.88, 158.28],
  ["M9", 325.28, 146.28], ["M9", 325.28, 150.28], ["M9", 325.28, 154.28], ["M9", 325.28, 158.28],
  ["M9", 357.28, 11.28], ["M9", 357.28, 15.28], ["M9", 357.28, 19.28], ["M9", 357.28, 23.28],
  ["M9", 363.68, 11.28], ["M9", 363.68, 15.28], ["M9", 363.68, 19.28], ["M9", 363.68, 23.28],
  ["M9", 357.28, 101.28], ["M9", 357.28, 105.28], ["M9", 357.28, 109.28], ["M9", 357.28, 113.28],
  ["M9", 363.68, 101.28], ["M9", 363.68, 105.28], ["M9", 363.68, 109.28], ["M9", 363.68, 113.28],
  ["M9", 402.08, 56.28], ["M9", 402.08, 60.28], ["M9", 402.08, 64.28], ["M9", 402.08, 68.28],
  ["M9", 408.48, 56.28], ["M9", 408.48, 60.28], ["M9", 408.48, 64.28], ["M9", 408.48, 68.28],
  ["M9", 402.08, 146.28], ["M9", 402.08, 150.28], ["M9", 402.08, 154.28], ["M9", 402.08, 158.28],
  ["M9", 408.48, 146.28], ["M9", 408.48, 150.28], ["M9", 408.48, 154.28], ["M9", 408.48, 158.28]
]
sources.VSS = [
  ["M9", 14.88, 56.28], ["M9", 14.88, 60.28], ["M9", 14.88, 64.28], ["M9", 14.88, 68.28],
  ["M9", 21.28, 56.28], ["M9", 21.28, 60.28], ["M9", 21.28, 64.28], ["M9", 21.28, 68.28],
  ["M9", 27.68, 56.28], ["M9", 27.68, 60.28], ["M9", 27.68, 64.28], ["M9", 27.68, 68.28],
  ["M9", 14.88, 146.28], ["M9", 14.88, 150.28], ["M9", 14.88, 154.28], ["M9", 14.88, 158.28],
  ["M9", 21.28, 146.28], ["M9", 21.28, 150.28], ["M9", 21.28, 154.28], ["M9", 21.28, 158.28],
  ["M9", 27.68, 146.28], ["M9", 27.68, 150.28], ["M9", 27.68, 154.28], ["M9", 27.68, 158.28],
  ["M9", 59.68, 11.28], ["M9", 59.68, 15.28], ["M9", 59.68, 19.28], ["M9", 59.68, 23.28],
  ["M9", 66.08, 11.28], ["M9", 66.08, 15.28], ["M9", 66.08, 19.28], ["M9", 66.08, 23.28],
  ["M9", 59.68, 101.28], ["M9", 59.68, 105.28], ["M9", 59.68, 109.28], ["M9", 59.68, 113.28],
  ["M9", 66.08, 101.28], ["M9", 66.08, 105.28], ["M9", 66.08, 109.28], ["M9", 66.08, 113.28],
  ["M9", 104.48, 56.28], ["M9", 104.48, 60.28], ["M9", 104.48, 64.28], ["M9", 104.48, 68.28],
  ["M9", 110.88, 56.28], ["M9", 110.88, 60.28], ["M9", 110.88, 64.28], ["M9", 110.88, 68.28],
  ["M9", 104.48, 146.28], ["M9", 104.48, 150.28], ["M9", 104.48, 154.28], ["M9", 104.48, 158.28],
  ["M9", 110.88, 146.28], ["M9", 110.88, 150.28], ["M9", 110.88, 154.28], ["M9", 110.88, 158.28],
  ["M9", 142.88, 11.28], ["M9", 142.88, 15.28], ["M9", 142.88, 19.28], ["M9", 142.88, 23.28],
  ["M9", 149.28, 11.28], ["M9", 149.28, 15.28], ["M9", 149.28, 19.28], ["M9", 149.28, 23.28],
  ["M9", 142.88, 101.28], ["M9", 142.88, 105.28], ["M9", 142.88, 109.28], ["M9", 142.88, 113.28],
  ["M9", 149.28, 101.28], ["M9", 149.28, 105.28], ["M9", 149.28, 109.28], ["M9", 149.28, 113.28],
  ["M9", 187.68, 56.28], ["M9", 187.68, 60.28], ["M9", 187.68, 64.28], ["M9", 187.68, 68.28],
  ["M9", 194.08, 56.28], ["M9", 194.08, 60.28], ["M9", 194.08, 64.28], ["M9", 194.08, 68.28],
  ["M9", 187.68, 146.28], ["M9", 187.68, 150.28], ["M9", 187.68, 154.28], ["M9", 187.68, 158.28],
  ["M9", 194.08, 146.28], ["M9", 194.08, 150.28], ["M9", 194.08, 154.28], ["M9", 194.08, 158.28],
  ["M9", 232.48, 11.28], ["M9", 232.48, 15.28], ["M9", 232.48, 19.28], ["M9", 232.48, 23.28],
  ["M9", 238.88, 11.28], ["M9", 238.88, 15.28], ["M9", 238.88, 19.28], ["M9", 238.88, 23.28],
  ["M9", 232.48, 101.28], ["M9", 232.48, 105.28], ["M9", 232.48, 109.28], ["M9", 232.48, 113.28],
  ["M9", 238.88, 101.28], ["M9", 238.88, 105.28], ["M9", 238.88, 109.28], ["M9", 238.88, 113.28],
  ["M9", 270.88, 56.28], ["M9", 270.88, 60.28], ["M9", 270.88, 64.28], ["M9", 270.88, 68.28],
  ["M9", 277.28, 56.28], ["M9", 277.28, 60.28], ["M9", 277.28, 64.28], ["M9", 277.28, 68.28],
  ["M9", 270.88, 146.28], ["M9", 270.88, 150.28], ["M9", 270.88, 154.28], ["M9", 270.88, 158.28],
  ["M9", 277.28, 146.28], ["M9", 277.28, 150.28], ["M9", 277.28, 154.28], ["M9", 277.28, 158.28],
  ["M9", 315.68, 11.28], ["M9", 315.68, 15.28], ["M9", 315.68, 19.28], ["M9", 315.68, 23.28],
  ["M9", 322.08, 11.28], ["M9", 322.08, 15.28], ["M9", 322.08, 19.28], ["M9", 322.08, 23.28],
  ["M9", 315.68, 101.28], ["M9", 315.68, 105.28], ["M9", 315.68, 109.28], ["M9", 315.68, 113.28],
  ["M9", 322.08, 101.28], ["M9", 322.08, 105.28], ["M9", 322.08, 109.28], ["M9", 322.08, 113.28],
  ["M9", 354.08, 56.28], ["M9", 354.08, 60.28], ["M9", 354.08, 64.28], ["M9", 354.08, 68.28],
  ["M9", 360.48, 56.28], ["M9", 360.48, 60.28], ["M9", 360.48, 64.28], ["M9", 360.48, 68.28],
  ["M9", 366.88, 56.28], ["M9", 366.88, 60.28], ["M9", 366.88, 64.28], ["M9", 366.88, 68.28],
  ["M9", 354.08, 146.28], ["M9", 354.08, 150.28], ["M9", 354.08, 154.28], ["M9", 354.08, 158.28],
  ["M9", 360.48, 146.28], ["M9", 360.48, 150.28], ["M9", 360.48, 154.28], ["M9", 360.48, 158.28],
  ["M9", 366.88, 146.28], ["M9", 366.88, 150.28], ["M9", 366.88, 154.28], ["M9", 366.88, 158.28],
  ["M9", 398.88, 11.28], ["M9", 398.88, 15.28], ["M9", 398.88, 19.28], ["M9", 398.88, 23.28],
  ["M9", 405.28, 11.28], ["M9", 405.28, 15.28], ["M9", 405.28, 19.28], ["M9", 405.28, 23.28],
  ["M9", 398.88, 101.28], ["M9", 398.88, 105.28], ["M9", 398.88, 109.28], ["M9", 398.88, 113.28],
  ["M9", 405.28, 101.28], ["M9", 405.28, 105.28], ["M9", 405.28, 109.28], ["M9", 405.28, 113.28]
]
# end of bump sources
