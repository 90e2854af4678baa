# bump sites: the M9 strap segments under each 16 um pad, as flow/top_pdn.tcl
# writes them for this die
[power]
sources.VDD = [
  ["M9", 27.482, 12.210],
  ["M9", 27.482, 14.210],
  ["M9", 27.482, 16.210],
  ["M9", 27.482, 18.210],
  ["M9", 27.482, 20.210],
  ["M9", 27.482, 22.210],
  ["M9", 27.482, 24.210],
  ["M9", 27.482, 26.210],
  ["M9", 27.482, 28.210],
  ["M9", 21.482, 12.210],
  ["M9", 21.482, 14.210],
  ["M9", 21.482, 16.210],
  ["M9", 21.482, 18.210],
  ["M9", 21.482, 20.210],
  ["M9", 21.482, 22.210],
  ["M9", 21.482, 24.210],
  ["M9", 21.482, 26.210],
  ["M9", 21.482, 28.210],
  ["M9", 15.482, 12.210],
  ["M9", 15.482, 14.210],
  ["M9", 15.482, 16.210],
  ["M9", 15.482, 18.210],
  ["M9", 15.482, 20.210],
  ["M9", 15.482, 22.210],
  ["M9", 15.482, 24.210],
  ["M9", 15.482, 26.210],
  ["M9", 15.482, 28.210],
  ["M9", 105.482, 12.210],
  ["M9", 105.482, 14.210],
  ["M9", 105.482, 16.210],
  ["M9", 105.482, 18.210],
  ["M9", 105.482, 20.210],
  ["M9", 105.482, 22.210],
  ["M9", 105.482, 24.210],
  ["M9", 105.482, 26.210],
  ["M9", 105.482, 28.210],
  ["M9", 99.482, 12.210],
  ["M9", 99.482, 14.210],
  ["M9", 99.482, 16.210],
  ["M9", 99.482, 18.210],
  ["M9", 99.482, 20.210],
  ["M9", 99.482, 22.210],
  ["M9", 99.482, 24.210],
  ["M9", 99.482, 26.210],
  ["M9", 99.482, 28.210],
  ["M9", 93.482, 12.210],
  ["M9", 93.482, 14.210],
  ["M9", 93.482, 16.210],
  ["M9", 93.482, 18.210],
  ["M9", 93.482, 20.210],
  ["M9", 93.482, 22.210],
  ["M9", 93.482, 24.210],
  ["M9", 93.482, 26.210],
  ["M9", 93.482, 28.210],
  ["M9", 183.482, 12.210],
  ["M9", 183.482, 14.210],
  ["M9", 183.482, 16.210],
  ["M9", 183.482, 18.210],
  ["M9", 183.482, 20.210],
  ["M9", 183.482, 22.210],
  ["M9", 183.482, 24.210],
  ["M9", 183.482, 26.210],
  ["M9", 183.482, 28.210],
  ["M9", 177.482, 12.210],
  ["M9", 177.482, 14.210],
  ["M9", 177.482, 16.210],
  ["M9", 177.482, 18.210],
  ["M9", 177.482, 20.210],
  ["M9", 177.482, 22.210],
  ["M9", 177.482, 24.210],
  ["M9", 177.482, 26.210],
  ["M9", 177.482, 28.210],
  ["M9", 267.482, 12.210],
  ["M9", 267.482, 14.210],
  ["M9", 267.482, 16.210],
  ["M9", 267.482, 18.210],
  ["M9", 267.482, 20.210],
  ["M9", 267.482, 22.210],
  ["M9", 267.482, 24.210],
  ["M9", 267.482, 26.210],
  ["M9", 267.482, 28.210],
  ["M9", 261.482, 12.210],
  ["M9", 261.482, 14.210],
  ["M9", 261.482, 16.210],
  ["M9", 261.482, 18.210],
  ["M9", 261.482, 20.210],
  ["M9", 261.482, 22.210],
  ["M9", 261.482, 24.210],
  ["M9", 261.482, 26.210],
  ["M9", 261.482, 28.210],
  ["M9", 255.482, 12.210],
  ["M9", 255.482, 14.210],
  ["M9", 255.482, 16.210],
  ["M9", 255.482, 18.210],
  ["M9", 255.482, 20.210],
  ["M9", 255.482, 22.210],
  ["M9", 255.482, 24.210],
  ["M9", 255.482, 26.210],
  ["M9", 255.482, 28.210],
  ["M9", 345.482, 12.210],
  ["M9", 345.482, 14.210],
  ["M9", 345.482, 16.210],
  ["M9", 345.482, 18.210],
  ["M9", 345.482, 20.210],
  ["M9", 345.482, 22.210],
  ["M9", 345.482, 24.210],
  ["M9", 345.482, 26.210],
  ["M9", 345.482, 28.210],
  ["M9", 339.482, 12.210],
  ["M9", 339.482, 14.210],
  ["M9", 339.482, 16.210],
  ["M9", 339.482, 18.210],
  ["M9", 339.482, 20.210],
  ["M9", 339.482, 22.210],
  ["M9", 339.482, 24.210],
  ["M9", 339.482, 26.210],
  ["M9", 339.482, 28.210],
  ["M9", 333.482, 12.210],
  ["M9", 333.482, 14.210],
  ["M9", 333.482, 16.210],
  ["M9", 333.482, 18.210],
  ["M9", 333.482, 20.210],
  ["M9", 333.482, 22.210],
  ["M9", 333.482, 24.210],
  ["M9", 333.482, 26.210],
  ["M9", 333.482, 28.210],
  ["M9", 63.482, 52.210],
  ["M9", 63.482, 54.210],
  ["M9", 63.482, 56.210],
  ["M9", 63.482, 58.210],
  ["M9", 63.482, 60.210],
  ["M9", 63.482, 62.210],
  ["M9", 63.482, 64.210],
  ["M9", 63.482, 66.210],
  ["M9", 63.482, 68.210],
  ["M9", 57.482, 52.210],
  ["M9", 57.482, 54.210],
  ["M9", 57.482, 56.210],
  ["M9", 57.482, 58.210],
  ["M9", 57.482, 60.210],
  ["M9", 57.482, 62.210],
  ["M9", 57.482, 64.210],
  ["M9", 57.482, 66.210],
  ["M9", 57.482, 68.210],
  ["M9", 147.482, 52.210],
  ["M9", 147.482, 54.210],
  ["M9", 147.482, 56.210],
  ["M9", 147.482, 58.210],
  ["M9", 147.482, 60.210],
  ["M9", 147.482, 62.210],
  ["M9", 147.482, 64.210],
  ["M9", 147.482, 66.210],
  ["M9", 147.482, 68.210],
  ["M9", 141.482, 52.210],
  ["M9", 141.482, 54.210],
  ["M9", 141.482, 56.210],
  ["M9", 141.482, 58.210],
  ["M9", 141.482, 60.210],
  ["M9", 141.482, 62.210],
  ["M9", 141.482, 64.210],
  ["M9", 141.482, 66.210],
  ["M9", 141.482, 68.210],
  ["M9", 135.482, 52.210],
  ["M9", 135.482, 54.210],
  ["M9", 135.482, 56.210],
  ["M9", 135.482, 58.210],
  ["M9", 135.482, 60.210],
  ["M9", 135.482, 62.210],
  ["M9", 135.482, 64.210],
  ["M9", 135.482, 66.210],
  ["M9", 135.482, 68.210],
  ["M9", 225.482, 52.210],
  ["M9", 225.482, 54.210],
  ["M9", 225.482, 56.210],
  ["M9", 225.482, 58.210],
  ["M9", 225.482, 60.210],
  ["M9", 225.482, 62.210],
  ["M9", 225.482, 64.210],
  ["M9", 225.482, 66.210],
  ["M9", 225.482, 68.210],
  ["M9", 219.482, 52.210],
  ["M9", 219.482, 54.210],
  ["M9", 219.482, 56.210],
  ["M9", 219.482, 58.210],
  ["M9", 219.482, 60.210],
  ["M9", 219.482, 62.210],
  ["M9", 219.482, 64.210],
  ["M9", 219.482, 66.210],
  ["M9", 219.482, 68.210],
  ["M9", 213.482, 52.210],
  ["M9", 213.482, 54.210],
  ["M9", 213.482, 56.210],
  ["M9", 213.482, 58.210],
  ["M9", 213.482, 60.210],
  ["M9", 213.482, 62.210],
  ["M9", 213.482, 64.210],
  ["M9", 213.482, 66.210],
  ["M9", 213.482, 68.210],
  ["M9", 303.482, 52.210],
  ["M9", 303.482, 54.210],
  ["M9", 303.482, 56.210],
  ["M9", 303.482, 58.210],
  ["M9", 303.482, 60.210],
  ["M9", 303.482, 62.210],
  ["M9", 303.482, 64.210],
  ["M9", 303.482, 66.210],
  ["M9", 303.482, 68.210],
  ["M9", 297.482, 52.210],
  ["M9", 297.482, 54.210],
  ["M9", 297.482, 56.210],
  ["M9", 297.482, 58.210],
  ["M9", 297.482, 60.210],
  ["M9", 297.482, 62.210],
  ["M9", 297.482, 64.210],
  ["M9", 297.482, 66.210],
  ["M9", 297.482, 68.210],
  ["M9", 27.482, 92.210],
  ["M9", 27.482, 94.210],
  ["M9", 27.482, 96.210],
  ["M9", 27.482, 98.210],
  ["M9", 27.482, 100.210],
  ["M9", 27.482, 102.210],
  ["M9", 27.482, 104.210],
  ["M9", 27.482, 106.210],
  ["M9", 27.482, 108.210],
  ["M9", 21.482, 92.210],
  ["M9", 21.482, 94.210],
  ["M9", 21.482, 96.210],
  ["M9", 21.482, 98.210],
  ["M9", 21.482, 100.210],
  ["M9", 21.482, 102.210],
  ["M9", 21.482, 104.210],
  ["M9", 21.482, 106.210],
  ["M9", 21.482, 108.210],
  ["M9", 15.482, 92.210],
  ["M9", 15.482, 94.210],
  ["M9", 15.482, 96.210],
  ["M9", 15.482, 98.210],
  ["M9", 15.482, 100.210],
  ["M9", 15.482, 102.210],
  ["M9", 15.482, 104.210],
  ["M9", 15.482, 106.210],
  ["M9", 15.482, 108.210],
  ["M9", 105.482, 92.210],
  ["M9", 105.482, 94.210],
  ["M9", 105.482, 96.210],
  ["M9", 105.482, 98.210],
  ["M9", 105.482, 100.210],
  ["M9", 105.482, 102.210],
  ["M9", 105.482, 104.210],
  ["M9", 105.482, 106.210],
  ["M9", 105.482, 108.210],
  ["M9", 99.482, 92.210],
  ["M9", 99.482, 94.210],
  ["M9", 99.482, 96.210],
  ["M9", 99.482, 98.210],
  ["M9", 99.482, 100.210],
  ["M9", 99.482, 102.210],
  ["M9", 99.482, 104.210],
  ["M9", 99.482, 106.210],
  ["M9", 99.482, 108.210],
  ["M9", 93.482, 92.210],
  ["M9", 93.482, 94.210],
  ["M9", 93.482, 96.210],
  ["M9", 93.482, 98.210],
  ["M9", 93.482, 100.210],
  ["M9", 93.482, 102.210],
  ["M9", 93.482, 104.210],
  ["M9", 93.482, 106.210],
  ["M9", 93.482, 108.210],
  ["M9", 183.482, 92.210],
  ["M9", 183.482, 94.210],
  ["M9", 183.482, 96.210],
  ["M9", 183.482, 98.210],
  ["M9", 183.482, 100.210],
  ["M9", 183.482, 102.210],
  ["M9", 183.482, 104.210],
  ["M9", 183.482, 106.210],
  ["M9", 183.482, 108.210],
  ["M9", 177.482, 92.210],
  ["M9", 177.482, 94.210],
  ["M9", 177.482, 96.210],
  ["M9", 177.482, 98.210],
  ["M9", 177.482, 100.210],
  ["M9", 177.482, 102.210],
  ["M9", 177.482, 104.210],
  ["M9", 177.482, 106.210],
  ["M9", 177.482, 108.210],
  ["M9", 267.482, 92.210],
  ["M9", 267.482, 94.210],
  ["M9", 267.482, 96.210],
  ["M9", 267.482, 98.210],
  ["M9", 267.482, 100.210],
  ["M9", 267.482, 102.210],
  ["M9", 267.482, 104.210],
  ["M9", 267.482, 106.210],
  ["M9", 267.482, 108.210],
  ["M9", 261.482, 92.210],
  ["M9", 261.482, 94.210],
  ["M9", 261.482, 96.210],
  ["M9", 261.482, 98.210],
  ["M9", 261.482, 100.210],
  ["M9", 261.482, 102.210],
  ["M9", 261.482, 104.210],
  ["M9", 261.482, 106.210],
  ["M9", 261.482, 108.210],
  ["M9", 255.482, 92.210],
  ["M9", 255.482, 94.210],
  ["M9", 255.482, 96.210],
  ["M9", 255.482, 98.210],
  ["M9", 255.482, 100.210],
  ["M9", 255.482, 102.210],
  ["M9", 255.482, 104.210],
  ["M9", 255.482, 106.210],
  ["M9", 255.482, 108.210],
  ["M9", 345.482, 92.210],
  ["M9", 345.482, 94.210],
  ["M9", 345.482, 96.210],
  ["M9", 345.482, 98.210],
  ["M9", 345.482, 100.210],
  ["M9", 345.482, 102.210],
  ["M9", 345.482, 104.210],
  ["M9", 345.482, 106.210],
  ["M9", 345.482, 108.210],
  ["M9", 339.482, 92.210],
  ["M9", 339.482, 94.210],
  ["M9", 339.482, 96.210],
  ["M9", 339.482, 98.210],
  ["M9", 339.482, 100.210],
  ["M9", 339.482, 102.210],
  ["M9", 339.482, 104.210],
  ["M9", 339.482, 106.210],
  ["M9", 339.482, 108.210],
  ["M9", 333.482, 92.210],
  ["M9", 333.482, 94.210],
  ["M9", 333.482, 96.210],
  ["M9", 333.482, 98.210],
  ["M9", 333.482, 100.210],
  ["M9", 333.482, 102.210],
  ["M9", 333.482, 104.210],
  ["M9", 333.482, 106.210],
  ["M9", 333.482, 108.210],
]
sources.VSS = [
  ["M9", 66.482, 12.210],
  ["M9", 66.482, 14.210],
  ["M9", 66.482, 16.210],
  ["M9", 66.482, 18.210],
  ["M9", 66.482, 20.210],
  ["M9", 66.482, 22.210],
  ["M9", 66.482, 24.210],
  ["M9", 66.482, 26.210],
  ["M9", 66.482, 28.210],
  ["M9", 60.482, 12.210],
  ["M9", 60.482, 14.210],
  ["M9", 60.482, 16.210],
  ["M9", 60.482, 18.210],
  ["M9", 60.482, 20.210],
  ["M9", 60.482, 22.210],
  ["M9", 60.482, 24.210],
  ["M9", 60.482, 26.210],
  ["M9", 60.482, 28.210],
  ["M9", 54.482, 12.210],
  ["M9", 54.482, 14.210],
  ["M9", 54.482, 16.210],
  ["M9", 54.482, 18.210],
  ["M9", 54.482, 20.210],
  ["M9", 54.482, 22.210],
  ["M9", 54.482, 24.210],
  ["M9", 54.482, 26.210],
  ["M9", 54.482, 28.210],
  ["M9", 144.482, 12.210],
  ["M9", 144.482, 14.210],
  ["M9", 144.482, 16.210],
  ["M9", 144.482, 18.210],
  ["M9", 144.482, 20.210],
  ["M9", 144.482, 22.210],
  ["M9", 144.482, 24.210],
  ["M9", 144.482, 26.210],
  ["M9", 144.482, 28.210],
  ["M9", 138.482, 12.210],
  ["M9", 138.482, 14.210],
  ["M9", 138.482, 16.210],
  ["M9", 138.482, 18.210],
  ["M9", 138.482, 20.210],
  ["M9", 138.482, 22.210],
  ["M9", 138.482, 24.210],
  ["M9", 138.482, 26.210],
  ["M9", 138.482, 28.210],
  ["M9", 132.482, 12.210],
  ["M9", 132.482, 14.210],
  ["M9", 132.482, 16.210],
  ["M9", 132.482, 18.210],
  ["M9", 132.482, 20.210],
  ["M9", 132.482, 22.210],
  ["M9", 132.482, 24.210],
  ["M9", 132.482, 26.210],
  ["M9", 132.482, 28.210],
  ["M9", 222.482, 12.210],
  ["M9", 222.482, 14.210],
  ["M9", 222.482, 16.210],
  ["M9", 222.482, 18.210],
  ["M9", 222.482, 20.210],
  ["M9", 222.482, 22.210],
  ["M9", 222.482, 24.210],
  ["M9", 222.482, 26.210],
  ["M9", 222.482, 28.210],
  ["M9", 216.482, 12.210],
  ["M9", 216.482, 14.210],
  ["M9", 216.482, 16.210],
  ["M9", 216.482, 18.210],
  ["M9", 216.482, 20.210],
  ["M9", 216.482, 22.210],
  ["M9", 216.482, 24.210],
  ["M9", 216.482, 26.210],
  ["M9", 216.482, 28.210],
  ["M9", 306.482, 12.210],
  ["M9", 306.482, 14.210],
  ["M9", 306.482, 16.210],
  ["M9", 306.482, 18.210],
  ["M9", 306.482, 20.210],
  ["M9", 306.482, 22.210],
  ["M9", 306.482, 24.210],
  ["M9", 306.482, 26.210],
  ["M9", 306.482, 28.210],
  ["M9", 300.482, 12.210],
  ["M9", 300.482, 14.210],
  ["M9", 300.482, 16.210],
  ["M9", 300.482, 18.210],
  ["M9", 300.482, 20.210],
  ["M9", 300.482, 22.210],
  ["M9", 300.482, 24.210],
  ["M9", 300.482, 26.210],
  ["M9", 300.482, 28.210],
  ["M9", 294.482, 12.210],
  ["M9", 294.482, 14.210],
  ["M9", 294.482, 16.210],
  ["M9", 294.482, 18.210],
  ["M9", 294.482, 20.210],
  ["M9", 294.482, 22.210],
  ["M9", 294.482, 24.210],
  ["M9", 294.482, 26.210],
  ["M9", 294.482, 28.210],
  ["M9", 24.482, 52.210],
  ["M9", 24.482, 54.210],
  ["M9", 24.482, 56.210],
  ["M9", 24.482, 58.210],
  ["M9", 24.482, 60.210],
  ["M9", 24.482, 62.210],
  ["M9", 24.482, 64.210],
  ["M9", 24.482, 66.210],
  ["M9", 24.482, 68.210],
  ["M9", 18.482, 52.210],
  ["M9", 18.482, 54.210],
  ["M9", 18.482, 56.210],
  ["M9", 18.482, 58.210],
  ["M9", 18.482, 60.210],
  ["M9", 18.482, 62.210],
  ["M9", 18.482, 64.210],
  ["M9", 18.482, 66.210],
  ["M9", 18.482, 68.210],
  ["M9", 12.482, 52.210],
  ["M9", 12.482, 54.210],
  ["M9", 12.482, 56.210],
  ["M9", 12.482, 58.210],
  ["M9", 12.482, 60.210],
  ["M9", 12.482, 62.210],
  ["M9", 12.482, 64.210],
  ["M9", 12.482, 66.210],
  ["M9", 12.482, 68.210],
  ["M9", 102.482, 52.210],
  ["M9", 102.482, 54.210],
  ["M9", 102.482, 56.210],
  ["M9", 102.482, 58.210],
  ["M9", 102.482, 60.210],
  ["M9", 102.482, 62.210],
  ["M9", 102.482, 64.210],
  ["M9", 102.482, 66.210],
  ["M9", 102.482, 68.210],
  ["M9", 96.482, 52.210],
  ["M9", 96.482, 54.210],
  ["M9", 96.482, 56.210],
  ["M9", 96.482, 58.210],
  ["M9", 96.482, 60.210],
  ["M9", 96.482, 62.210],
  ["M9", 96.482, 64.210],
  ["M9", 96.482, 66.210],
  ["M9", 96.482, 68.210],
  ["M9", 186.482, 52.210],
  ["M9", 186.482, 54.210],
  ["M9", 186.482, 56.210],
  ["M9", 186.482, 58.210],
  ["M9", 186.482, 60.210],
  ["M9", 186.482, 62.210],
  ["M9", 186.482, 64.210],
  ["M9", 186.482, 66.210],
  ["M9", 186.482, 68.210],
  ["M9", 180.482, 52.210],
  ["M9", 180.482, 54.210],
  ["M9", 180.482, 56.210],
  ["M9", 180.482, 58.210],
  ["M9", 180.482, 60.210],
  ["M9", 180.482, 62.210],
  ["M9", 180.482, 64.210],
  ["M9", 180.482, 66.210],
  ["M9", 180.482, 68.210],
  ["M9", 174.482, 52.210],
  ["M9", 174.482, 54.210],
  ["M9", 174.482, 56.210],
  ["M9", 174.482, 58.210],
  ["M9", 174.482, 60.210],
  ["M9", 174.482, 62.210],
  ["M9", 174.482, 64.210],
  ["M9", 174.482, 66.210],
  ["M9", 174.482, 68.210],
  ["M9", 264.482, 52.210],
  ["M9", 264.482, 54.210],
  ["M9", 264.482, 56.210],
  ["M9", 264.482, 58.210],
  ["M9", 264.482, 60.210],
  ["M9", 264.482, 62.210],
  ["M9", 264.482, 64.210],
  ["M9", 264.482, 66.210],
  ["M9", 264.482, 68.210],
  ["M9", 258.482, 52.210],
  ["M9", 258.482, 54.210],
  ["M9", 258.482, 56.210],
  ["M9", 258.482, 58.210],
  ["M9", 258.482, 60.210],
  ["M9", 258.482, 62.210],
  ["M9", 258.482, 64.210],
  ["M9", 258.482, 66.210],
  ["M9", 258.482, 68.210],
  ["M9", 252.482, 52.210],
  ["M9", 252.482, 54.210],
  ["M9", 252.482, 56.210],
  ["M9", 252.482, 58.210],
  ["M9", 252.482, 60.210],
  ["M9", 252.482, 62.210],
  ["M9", 252.482, 64.210],
  ["M9", 252.482, 66.210],
  ["M9", 252.482, 68.210],
  ["M9", 342.482, 52.210],
  ["M9", 342.482, 54.210],
  ["M9", 342.482, 56.210],
  ["M9", 342.482, 58.210],
  ["M9", 342.482, 60.210],
  ["M9", 342.482, 62.210],
  ["M9", 342.482, 64.210],
  ["M9", 342.482, 66.210],
  ["M9", 342.482, 68.210],
  ["M9", 336.482, 52.210],
  ["M9", 336.482, 54.210],
  ["M9", 336.482, 56.210],
  ["M9", 336.482, 58.210],
  ["M9", 336.482, 60.210],
  ["M9", 336.482, 62.210],
  ["M9", 336.482, 64.210],
  ["M9", 336.482, 66.210],
  ["M9", 336.482, 68.210],
  ["M9", 66.482, 92.210],
  ["M9", 66.482, 94.210],
  ["M9", 66.482, 96.210],
  ["M9", 66.482, 98.210],
  ["M9", 66.482, 100.210],
  ["M9", 66.482, 102.210],
  ["M9", 66.482, 104.210],
  ["M9", 66.482, 106.210],
  ["M9", 66.482, 108.210],
  ["M9", 60.482, 92.210],
  ["M9", 60.482, 94.210],
  ["M9", 60.482, 96.210],
  ["M9", 60.482, 98.210],
  ["M9", 60.482, 100.210],
  ["M9", 60.482, 102.210],
  ["M9", 60.482, 104.210],
  ["M9", 60.482, 106.210],
  ["M9", 60.482, 108.210],
  ["M9", 54.482, 92.210],
  ["M9", 54.482, 94.210],
  ["M9", 54.482, 96.210],
  ["M9", 54.482, 98.210],
  ["M9", 54.482, 100.210],
  ["M9", 54.482, 102.210],
  ["M9", 54.482, 104.210],
  ["M9", 54.482, 106.210],
  ["M9", 54.482, 108.210],
  ["M9", 144.482, 92.210],
  ["M9", 144.482, 94.210],
  ["M9", 144.482, 96.210],
  ["M9", 144.482, 98.210],
  ["M9", 144.482, 100.210],
  ["M9", 144.482, 102.210],
  ["M9", 144.482, 104.210],
  ["M9", 144.482, 106.210],
  ["M9", 144.482, 108.210],
  ["M9", 138.482, 92.210],
  ["M9", 138.482, 94.210],
  ["M9", 138.482, 96.210],
  ["M9", 138.482, 98.210],
  ["M9", 138.482, 100.210],
  ["M9", 138.482, 102.210],
  ["M9", 138.482, 104.210],
  ["M9", 138.482, 106.210],
  ["M9", 138.482, 108.210],
  ["M9", 132.482, 92.210],
  ["M9", 132.482, 94.210],
  ["M9", 132.482, 96.210],
  ["M9", 132.482, 98.210],
  ["M9", 132.482, 100.210],
  ["M9", 132.482, 102.210],
  ["M9", 132.482, 104.210],
  ["M9", 132.482, 106.210],
  ["M9", 132.482, 108.210],
  ["M9", 222.482, 92.210],
  ["M9", 222.482, 94.210],
  ["M9", 222.482, 96.210],
  ["M9", 222.482, 98.210],
  ["M9", 222.482, 100.210],
  ["M9", 222.482, 102.210],
  ["M9", 222.482, 104.210],
  ["M9", 222.482, 106.210],
  ["M9", 222.482, 108.210],
  ["M9", 216.482, 92.210],
  ["M9", 216.482, 94.210],
  ["M9", 216.482, 96.210],
  ["M9", 216.482, 98.210],
  ["M9", 216.482, 100.210],
  ["M9", 216.482, 102.210],
  ["M9", 216.482, 104.210],
  ["M9", 216.482, 106.210],
  ["M9", 216.482, 108.210],
  ["M9", 306.482, 92.210],
  ["M9", 306.482, 94.210],
  ["M9", 306.482, 96.210],
  ["M9", 306.482, 98.210],
  ["M9", 306.482, 100.210],
  ["M9", 306.482, 102.210],
  ["M9", 306.482, 104.210],
  ["M9", 306.482, 106.210],
  ["M9", 306.482, 108.210],
  ["M9", 300.482, 92.210],
  ["M9", 300.482, 94.210],
  ["M9", 300.482, 96.210],
  ["M9", 300.482, 98.210],
  ["M9", 300.482, 100.210],
  ["M9", 300.482, 102.210],
  ["M9", 300.482, 104.210],
  ["M9", 300.482, 106.210],
  ["M9", 300.482, 108.210],
  ["M9", 294.482, 92.210],
  ["M9", 294.482, 94.210],
  ["M9", 294.482, 96.210],
  ["M9", 294.482, 98.210],
  ["M9", 294.482, 100.210],
  ["M9", 294.482, 102.210],
  ["M9", 294.482, 104.210],
  ["M9", 294.482, 106.210],
  ["M9", 294.482, 108.210],
]
