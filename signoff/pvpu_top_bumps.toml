# written by flow/top/pdn.tcl from the built grid: M9 points under the bumps
[power]
sources.VDD = [["M9", 29.700, 19.000], ["M9", 29.700, 25.000], ["M9", 29.700, 31.000], ["M9", 18.900, 19.000], ["M9", 18.900, 25.000], ["M9", 18.900, 31.000], ["M9", 29.700, 69.000], ["M9", 29.700, 75.000], ["M9", 29.700, 81.000], ["M9", 18.900, 69.000], ["M9", 18.900, 75.000], ["M9", 18.900, 81.000], ["M9", 29.700, 119.000], ["M9", 29.700, 125.000], ["M9", 29.700, 131.000], ["M9", 18.900, 119.000], ["M9", 18.900, 125.000], ["M9", 18.900, 131.000], ["M9", 29.700, 169.000], ["M9", 29.700, 175.000], ["M9", 29.700, 181.000], ["M9", 18.900, 169.000], ["M9", 18.900, 175.000], ["M9", 18.900, 181.000], ["M9", 29.700, 219.000], ["M9", 29.700, 225.000], ["M9", 29.700, 231.000], ["M9", 18.900, 219.000], ["M9", 18.900, 225.000], ["M9", 18.900, 231.000], ["M9", 29.700, 269.000], ["M9", 29.700, 275.000], ["M9", 18.900, 269.000], ["M9", 18.900, 275.000], ["M9", 72.900, 19.000], ["M9", 72.900, 25.000], ["M9", 72.900, 31.000], ["M9", 72.900, 69.000], ["M9", 72.900, 75.000], ["M9", 72.900, 81.000], ["M9", 72.900, 119.000], ["M9", 72.900, 125.000], ["M9", 72.900, 131.000], ["M9", 72.900, 169.000], ["M9", 72.900, 175.000], ["M9", 72.900, 181.000], ["M9", 72.900, 219.000], ["M9", 72.900, 225.000], ["M9", 72.900, 231.000], ["M9", 72.900, 269.000], ["M9", 72.900, 275.000], ["M9", 126.900, 19.000], ["M9", 126.900, 25.000], ["M9", 126.900, 31.000], ["M9", 126.900, 69.000], ["M9", 126.900, 75.000], ["M9", 126.900, 81.000], ["M9", 126.900, 119.000], ["M9", 126.900, 125.000], ["M9", 126.900, 131.000], ["M9", 126.900, 169.000], ["M9", 126.900, 175.000], ["M9", 126.900, 181.000], ["M9", 126.900, 219.000], ["M9", 126.900, 225.000], ["M9", 126.900, 231.000], ["M9", 126.900, 269.000], ["M9", 126.900, 275.000], ["M9", 180.900, 19.000], ["M9", 180.900, 25.000], ["M9", 180.900, 31.000], ["M9", 170.100, 19.000], ["M9", 170.100, 25.000], ["M9", 170.100, 31.000], ["M9", 180.900, 69.000], ["M9", 180.900, 75.000], ["M9", 180.900, 81.000], ["M9", 170.100, 69.000], ["M9", 170.100, 75.000], ["M9", 170.100, 81.000], ["M9", 180.900, 119.000], ["M9", 180.900, 125.000], ["M9", 180.900, 131.000], ["M9", 170.100, 119.000], ["M9", 170.100, 125.000], ["M9", 170.100, 131.000], ["M9", 224.100, 19.000], ["M9", 224.100, 25.000], ["M9", 224.100, 31.000], ["M9", 224.100, 69.000], ["M9", 224.100, 75.000], ["M9", 224.100, 81.000], ["M9", 224.100, 119.000], ["M9", 224.100, 125.000], ["M9", 224.100, 131.000], ["M9", 278.100, 19.000], ["M9", 278.100, 25.000], ["M9", 278.100, 31.000], ["M9", 267.300, 19.000], ["M9", 267.300, 25.000], ["M9", 267.300, 31.000], ["M9", 278.100, 69.000], ["M9", 278.100, 75.000], ["M9", 278.100, 81.000], ["M9", 267.300, 69.000], ["M9", 267.300, 75.000], ["M9", 267.300, 81.000], ["M9", 278.100, 119.000], ["M9", 278.100, 125.000], ["M9", 278.100, 131.000], ["M9", 267.300, 119.000], ["M9", 267.300, 125.000], ["M9", 267.300, 131.000]]
sources.VSS = [["M9", 56.700, 44.000], ["M9", 56.700, 50.000], ["M9", 56.700, 56.000], ["M9", 45.900, 44.000], ["M9", 45.900, 50.000], ["M9", 45.900, 56.000], ["M9", 56.700, 94.000], ["M9", 56.700, 100.000], ["M9", 56.700, 106.000], ["M9", 45.900, 94.000], ["M9", 45.900, 100.000], ["M9", 45.900, 106.000], ["M9", 56.700, 144.000], ["M9", 56.700, 150.000], ["M9", 56.700, 156.000], ["M9", 45.900, 144.000], ["M9", 45.900, 150.000], ["M9", 45.900, 156.000], ["M9", 56.700, 194.000], ["M9", 56.700, 200.000], ["M9", 56.700, 206.000], ["M9", 45.900, 194.000], ["M9", 45.900, 200.000], ["M9", 45.900, 206.000], ["M9", 56.700, 244.000], ["M9", 56.700, 250.000], ["M9", 56.700, 256.000], ["M9", 45.900, 244.000], ["M9", 45.900, 250.000], ["M9", 45.900, 256.000], ["M9", 99.900, 44.000], ["M9", 99.900, 50.000], ["M9", 99.900, 56.000], ["M9", 99.900, 94.000], ["M9", 99.900, 100.000], ["M9", 99.900, 106.000], ["M9", 99.900, 144.000], ["M9", 99.900, 150.000], ["M9", 99.900, 156.000], ["M9", 99.900, 194.000], ["M9", 99.900, 200.000], ["M9", 99.900, 206.000], ["M9", 99.900, 244.000], ["M9", 99.900, 250.000], ["M9", 99.900, 256.000], ["M9", 153.900, 44.000], ["M9", 153.900, 50.000], ["M9", 153.900, 56.000], ["M9", 143.100, 44.000], ["M9", 143.100, 50.000], ["M9", 143.100, 56.000], ["M9", 153.900, 94.000], ["M9", 153.900, 100.000], ["M9", 153.900, 106.000], ["M9", 143.100, 94.000], ["M9", 143.100, 100.000], ["M9", 143.100, 106.000], ["M9", 207.900, 44.000], ["M9", 207.900, 50.000], ["M9", 207.900, 56.000], ["M9", 197.100, 44.000], ["M9", 197.100, 50.000], ["M9", 197.100, 56.000], ["M9", 207.900, 94.000], ["M9", 207.900, 100.000], ["M9", 207.900, 106.000], ["M9", 197.100, 94.000], ["M9", 197.100, 100.000], ["M9", 197.100, 106.000], ["M9", 251.100, 44.000], ["M9", 251.100, 50.000], ["M9", 251.100, 56.000], ["M9", 251.100, 94.000], ["M9", 251.100, 100.000], ["M9", 251.100, 106.000]]
