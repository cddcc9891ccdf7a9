# oolong_pie.sources.toml : written by flow/oolong_pie/sources.tcl from the top's
# power grid (make sources-top); not edited by hand. Each rail's bumps stand
# 50 um apart, and a 16 um pad feeds its M9 strap every 2 um.
[power]
sources.VDD = [
  ["M9", 8.552, 2.360],
  ["M9", 8.552, 4.360],
  ["M9", 8.552, 6.360],
  ["M9", 8.552, 8.360],
  ["M9", 8.552, 10.360],
  ["M9", 8.552, 12.360],
  ["M9", 8.552, 14.360],
  ["M9", 8.552, 16.360],
  ["M9", 8.552, 52.360],
  ["M9", 8.552, 54.360],
  ["M9", 8.552, 56.360],
  ["M9", 8.552, 58.360],
  ["M9", 8.552, 60.360],
  ["M9", 8.552, 62.360],
  ["M9", 8.552, 64.360],
  ["M9", 8.552, 66.360],
  ["M9", 8.552, 102.360],
  ["M9", 8.552, 104.360],
  ["M9", 8.552, 106.360],
  ["M9", 8.552, 108.360],
  ["M9", 8.552, 110.360],
  ["M9", 8.552, 112.360],
  ["M9", 8.552, 114.360],
  ["M9", 8.552, 116.360],
  ["M9", 8.552, 152.360],
  ["M9", 8.552, 154.360],
  ["M9", 8.552, 156.360],
  ["M9", 8.552, 158.360],
  ["M9", 8.552, 160.360],
  ["M9", 8.552, 162.360],
  ["M9", 8.552, 164.360],
  ["M9", 8.552, 166.360],
  ["M9", 8.552, 202.360],
  ["M9", 8.552, 204.360],
  ["M9", 8.552, 206.360],
  ["M9", 8.552, 208.360],
  ["M9", 8.552, 210.360],
  ["M9", 8.552, 212.360],
  ["M9", 8.552, 214.360],
  ["M9", 8.552, 216.360],
  ["M9", 8.552, 252.360],
  ["M9", 8.552, 254.360],
  ["M9", 8.552, 256.360],
  ["M9", 8.552, 258.360],
  ["M9", 8.552, 260.360],
  ["M9", 8.552, 262.360],
  ["M9", 8.552, 264.360],
  ["M9", 8.552, 266.360],
  ["M9", 8.552, 302.360],
  ["M9", 8.552, 304.360],
  ["M9", 8.552, 306.360],
  ["M9", 8.552, 308.360],
  ["M9", 8.552, 310.360],
  ["M9", 8.552, 312.360],
  ["M9", 8.552, 314.360],
  ["M9", 8.552, 316.360],
  ["M9", 8.552, 352.360],
  ["M9", 8.552, 354.360],
  ["M9", 8.552, 356.360],
  ["M9", 8.552, 358.360],
  ["M9", 8.552, 360.360],
  ["M9", 8.552, 362.360],
  ["M9", 8.552, 364.360],
  ["M9", 8.552, 366.360],
  ["M9", 8.552, 402.360],
  ["M9", 8.552, 404.360],
  ["M9", 8.552, 406.360],
  ["M9", 8.552, 408.360],
  ["M9", 8.552, 410.360],
  ["M9", 8.552, 412.360],
  ["M9", 8.552, 414.360],
  ["M9", 8.552, 416.360],
  ["M9", 8.552, 452.360],
  ["M9", 8.552, 454.360],
  ["M9", 8.552, 456.360],
  ["M9", 8.552, 458.360],
  ["M9", 8.552, 460.360],
  ["M9", 8.552, 462.360],
  ["M9", 8.552, 464.360],
  ["M9", 8.552, 466.360],
  ["M9", 58.552, 2.360],
  ["M9", 58.552, 4.360],
  ["M9", 58.552, 6.360],
  ["M9", 58.552, 8.360],
  ["M9", 58.552, 10.360],
  ["M9", 58.552, 12.360],
  ["M9", 58.552, 14.360],
  ["M9", 58.552, 16.360],
  ["M9", 58.552, 52.360],
  ["M9", 58.552, 54.360],
  ["M9", 58.552, 56.360],
  ["M9", 58.552, 58.360],
  ["M9", 58.552, 60.360],
  ["M9", 58.552, 62.360],
  ["M9", 58.552, 64.360],
  ["M9", 58.552, 66.360],
  ["M9", 58.552, 102.360],
  ["M9", 58.552, 104.360],
  ["M9", 58.552, 106.360],
  ["M9", 58.552, 108.360],
  ["M9", 58.552, 110.360],
  ["M9", 58.552, 112.360],
  ["M9", 58.552, 114.360],
  ["M9", 58.552, 116.360],
  ["M9", 58.552, 152.360],
  ["M9", 58.552, 154.360],
  ["M9", 58.552, 156.360],
  ["M9", 58.552, 158.360],
  ["M9", 58.552, 160.360],
  ["M9", 58.552, 162.360],
  ["M9", 58.552, 164.360],
  ["M9", 58.552, 166.360],
  ["M9", 58.552, 202.360],
  ["M9", 58.552, 204.360],
  ["M9", 58.552, 206.360],
  ["M9", 58.552, 208.360],
  ["M9", 58.552, 210.360],
  ["M9", 58.552, 212.360],
  ["M9", 58.552, 214.360],
  ["M9", 58.552, 216.360],
  ["M9", 58.552, 252.360],
  ["M9", 58.552, 254.360],
  ["M9", 58.552, 256.360],
  ["M9", 58.552, 258.360],
  ["M9", 58.552, 260.360],
  ["M9", 58.552, 262.360],
  ["M9", 58.552, 264.360],
  ["M9", 58.552, 266.360],
  ["M9", 58.552, 302.360],
  ["M9", 58.552, 304.360],
  ["M9", 58.552, 306.360],
  ["M9", 58.552, 308.360],
  ["M9", 58.552, 310.360],
  ["M9", 58.552, 312.360],
  ["M9", 58.552, 314.360],
  ["M9", 58.552, 316.360],
  ["M9", 58.552, 352.360],
  ["M9", 58.552, 354.360],
  ["M9", 58.552, 356.360],
  ["M9", 58.552, 358.360],
  ["M9", 58.552, 360.360],
  ["M9", 58.552, 362.360],
  ["M9", 58.552, 364.360],
  ["M9", 58.552, 366.360],
  ["M9", 58.552, 402.360],
  ["M9", 58.552, 404.360],
  ["M9", 58.552, 406.360],
  ["M9", 58.552, 408.360],
  ["M9", 58.552, 410.360],
  ["M9", 58.552, 412.360],
  ["M9", 58.552, 414.360],
  ["M9", 58.552, 416.360],
  ["M9", 58.552, 452.360],
  ["M9", 58.552, 454.360],
  ["M9", 58.552, 456.360],
  ["M9", 58.552, 458.360],
  ["M9", 58.552, 460.360],
  ["M9", 58.552, 462.360],
  ["M9", 58.552, 464.360],
  ["M9", 58.552, 466.360],
  ["M9", 108.552, 2.360],
  ["M9", 108.552, 4.360],
  ["M9", 108.552, 6.360],
  ["M9", 108.552, 8.360],
  ["M9", 108.552, 10.360],
  ["M9", 108.552, 12.360],
  ["M9", 108.552, 14.360],
  ["M9", 108.552, 16.360],
  ["M9", 108.552, 52.360],
  ["M9", 108.552, 54.360],
  ["M9", 108.552, 56.360],
  ["M9", 108.552, 58.360],
  ["M9", 108.552, 60.360],
  ["M9", 108.552, 62.360],
  ["M9", 108.552, 64.360],
  ["M9", 108.552, 66.360],
  ["M9", 108.552, 102.360],
  ["M9", 108.552, 104.360],
  ["M9", 108.552, 106.360],
  ["M9", 108.552, 108.360],
  ["M9", 108.552, 110.360],
  ["M9", 108.552, 112.360],
  ["M9", 108.552, 114.360],
  ["M9", 108.552, 116.360],
  ["M9", 108.552, 152.360],
  ["M9", 108.552, 154.360],
  ["M9", 108.552, 156.360],
  ["M9", 108.552, 158.360],
  ["M9", 108.552, 160.360],
  ["M9", 108.552, 162.360],
  ["M9", 108.552, 164.360],
  ["M9", 108.552, 166.360],
  ["M9", 108.552, 202.360],
  ["M9", 108.552, 204.360],
  ["M9", 108.552, 206.360],
  ["M9", 108.552, 208.360],
  ["M9", 108.552, 210.360],
  ["M9", 108.552, 212.360],
  ["M9", 108.552, 214.360],
  ["M9", 108.552, 216.360],
  ["M9", 108.552, 252.360],
  ["M9", 108.552, 254.360],
  ["M9", 108.552, 256.360],
  ["M9", 108.552, 258.360],
  ["M9", 108.552, 260.360],
  ["M9", 108.552, 262.360],
  ["M9", 108.552, 264.360],
  ["M9", 108.552, 266.360],
  ["M9", 108.552, 302.360],
  ["M9", 108.552, 304.360],
  ["M9", 108.552, 306.360],
  ["M9", 108.552, 308.360],
  ["M9", 108.552, 310.360],
  ["M9", 108.552, 312.360],
  ["M9", 108.552, 314.360],
  ["M9", 108.552, 316.360],
  ["M9", 108.552, 352.360],
  ["M9", 108.552, 354.360],
  ["M9", 108.552, 356.360],
  ["M9", 108.552, 358.360],
  ["M9", 108.552, 360.360],
  ["M9", 108.552, 362.360],
  ["M9", 108.552, 364.360],
  ["M9", 108.552, 366.360],
  ["M9", 108.552, 402.360],
  ["M9", 108.552, 404.360],
  ["M9", 108.552, 406.360],
  ["M9", 108.552, 408.360],
  ["M9", 108.552, 410.360],
  ["M9", 108.552, 412.360],
  ["M9", 108.552, 414.360],
  ["M9", 108.552, 416.360],
  ["M9", 108.552, 452.360],
  ["M9", 108.552, 454.360],
  ["M9", 108.552, 456.360],
  ["M9", 108.552, 458.360],
  ["M9", 108.552, 460.360],
  ["M9", 108.552, 462.360],
  ["M9", 108.552, 464.360],
  ["M9", 108.552, 466.360],
  ["M9", 158.552, 2.360],
  ["M9", 158.552, 4.360],
  ["M9", 158.552, 6.360],
  ["M9", 158.552, 8.360],
  ["M9", 158.552, 10.360],
  ["M9", 158.552, 12.360],
  ["M9", 158.552, 14.360],
  ["M9", 158.552, 16.360],
  ["M9", 158.552, 52.360],
  ["M9", 158.552, 54.360],
  ["M9", 158.552, 56.360],
  ["M9", 158.552, 58.360],
  ["M9", 158.552, 60.360],
  ["M9", 158.552, 62.360],
  ["M9", 158.552, 64.360],
  ["M9", 158.552, 66.360],
  ["M9", 158.552, 102.360],
  ["M9", 158.552, 104.360],
  ["M9", 158.552, 106.360],
  ["M9", 158.552, 108.360],
  ["M9", 158.552, 110.360],
  ["M9", 158.552, 112.360],
  ["M9", 158.552, 114.360],
  ["M9", 158.552, 116.360],
  ["M9", 158.552, 152.360],
  ["M9", 158.552, 154.360],
  ["M9", 158.552, 156.360],
  ["M9", 158.552, 158.360],
  ["M9", 158.552, 160.360],
  ["M9", 158.552, 162.360],
  ["M9", 158.552, 164.360],
  ["M9", 158.552, 166.360],
  ["M9", 158.552, 202.360],
  ["M9", 158.552, 204.360],
  ["M9", 158.552, 206.360],
  ["M9", 158.552, 208.360],
  ["M9", 158.552, 210.360],
  ["M9", 158.552, 212.360],
  ["M9", 158.552, 214.360],
  ["M9", 158.552, 216.360],
  ["M9", 158.552, 252.360],
  ["M9", 158.552, 254.360],
  ["M9", 158.552, 256.360],
  ["M9", 158.552, 258.360],
  ["M9", 158.552, 260.360],
  ["M9", 158.552, 262.360],
  ["M9", 158.552, 264.360],
  ["M9", 158.552, 266.360],
  ["M9", 158.552, 302.360],
  ["M9", 158.552, 304.360],
  ["M9", 158.552, 306.360],
  ["M9", 158.552, 308.360],
  ["M9", 158.552, 310.360],
  ["M9", 158.552, 312.360],
  ["M9", 158.552, 314.360],
  ["M9", 158.552, 316.360],
  ["M9", 158.552, 352.360],
  ["M9", 158.552, 354.360],
  ["M9", 158.552, 356.360],
  ["M9", 158.552, 358.360],
  ["M9", 158.552, 360.360],
  ["M9", 158.552, 362.360],
  ["M9", 158.552, 364.360],
  ["M9", 158.552, 366.360],
  ["M9", 158.552, 402.360],
  ["M9", 158.552, 404.360],
  ["M9", 158.552, 406.360],
  ["M9", 158.552, 408.360],
  ["M9", 158.552, 410.360],
  ["M9", 158.552, 412.360],
  ["M9", 158.552, 414.360],
  ["M9", 158.552, 416.360],
  ["M9", 158.552, 452.360],
  ["M9", 158.552, 454.360],
  ["M9", 158.552, 456.360],
  ["M9", 158.552, 458.360],
  ["M9", 158.552, 460.360],
  ["M9", 158.552, 462.360],
  ["M9", 158.552, 464.360],
  ["M9", 158.552, 466.360],
  ["M9", 208.552, 2.360],
  ["M9", 208.552, 4.360],
  ["M9", 208.552, 6.360],
  ["M9", 208.552, 8.360],
  ["M9", 208.552, 10.360],
  ["M9", 208.552, 12.360],
  ["M9", 208.552, 14.360],
  ["M9", 208.552, 16.360],
  ["M9", 208.552, 52.360],
  ["M9", 208.552, 54.360],
  ["M9", 208.552, 56.360],
  ["M9", 208.552, 58.360],
  ["M9", 208.552, 60.360],
  ["M9", 208.552, 62.360],
  ["M9", 208.552, 64.360],
  ["M9", 208.552, 66.360],
  ["M9", 208.552, 102.360],
  ["M9", 208.552, 104.360],
  ["M9", 208.552, 106.360],
  ["M9", 208.552, 108.360],
  ["M9", 208.552, 110.360],
  ["M9", 208.552, 112.360],
  ["M9", 208.552, 114.360],
  ["M9", 208.552, 116.360],
  ["M9", 208.552, 152.360],
  ["M9", 208.552, 154.360],
  ["M9", 208.552, 156.360],
  ["M9", 208.552, 158.360],
  ["M9", 208.552, 160.360],
  ["M9", 208.552, 162.360],
  ["M9", 208.552, 164.360],
  ["M9", 208.552, 166.360],
  ["M9", 208.552, 202.360],
  ["M9", 208.552, 204.360],
  ["M9", 208.552, 206.360],
  ["M9", 208.552, 208.360],
  ["M9", 208.552, 210.360],
  ["M9", 208.552, 212.360],
  ["M9", 208.552, 214.360],
  ["M9", 208.552, 216.360],
  ["M9", 208.552, 252.360],
  ["M9", 208.552, 254.360],
  ["M9", 208.552, 256.360],
  ["M9", 208.552, 258.360],
  ["M9", 208.552, 260.360],
  ["M9", 208.552, 262.360],
  ["M9", 208.552, 264.360],
  ["M9", 208.552, 266.360],
  ["M9", 208.552, 302.360],
  ["M9", 208.552, 304.360],
  ["M9", 208.552, 306.360],
  ["M9", 208.552, 308.360],
  ["M9", 208.552, 310.360],
  ["M9", 208.552, 312.360],
  ["M9", 208.552, 314.360],
  ["M9", 208.552, 316.360],
  ["M9", 208.552, 352.360],
  ["M9", 208.552, 354.360],
  ["M9", 208.552, 356.360],
  ["M9", 208.552, 358.360],
  ["M9", 208.552, 360.360],
  ["M9", 208.552, 362.360],
  ["M9", 208.552, 364.360],
  ["M9", 208.552, 366.360],
  ["M9", 208.552, 402.360],
  ["M9", 208.552, 404.360],
  ["M9", 208.552, 406.360],
  ["M9", 208.552, 408.360],
  ["M9", 208.552, 410.360],
  ["M9", 208.552, 412.360],
  ["M9", 208.552, 414.360],
  ["M9", 208.552, 416.360],
  ["M9", 208.552, 452.360],
  ["M9", 208.552, 454.360],
  ["M9", 208.552, 456.360],
  ["M9", 208.552, 458.360],
  ["M9", 208.552, 460.360],
  ["M9", 208.552, 462.360],
  ["M9", 208.552, 464.360],
  ["M9", 208.552, 466.360],
  ["M9", 258.552, 2.360],
  ["M9", 258.552, 4.360],
  ["M9", 258.552, 6.360],
  ["M9", 258.552, 8.360],
  ["M9", 258.552, 10.360],
  ["M9", 258.552, 12.360],
  ["M9", 258.552, 14.360],
  ["M9", 258.552, 16.360],
  ["M9", 258.552, 52.360],
  ["M9", 258.552, 54.360],
  ["M9", 258.552, 56.360],
  ["M9", 258.552, 58.360],
  ["M9", 258.552, 60.360],
  ["M9", 258.552, 62.360],
  ["M9", 258.552, 64.360],
  ["M9", 258.552, 66.360],
  ["M9", 258.552, 102.360],
  ["M9", 258.552, 104.360],
  ["M9", 258.552, 106.360],
  ["M9", 258.552, 108.360],
  ["M9", 258.552, 110.360],
  ["M9", 258.552, 112.360],
  ["M9", 258.552, 114.360],
  ["M9", 258.552, 116.360],
  ["M9", 258.552, 152.360],
  ["M9", 258.552, 154.360],
  ["M9", 258.552, 156.360],
  ["M9", 258.552, 158.360],
  ["M9", 258.552, 160.360],
  ["M9", 258.552, 162.360],
  ["M9", 258.552, 164.360],
  ["M9", 258.552, 166.360],
  ["M9", 258.552, 202.360],
  ["M9", 258.552, 204.360],
  ["M9", 258.552, 206.360],
  ["M9", 258.552, 208.360],
  ["M9", 258.552, 210.360],
  ["M9", 258.552, 212.360],
  ["M9", 258.552, 214.360],
  ["M9", 258.552, 216.360],
  ["M9", 258.552, 252.360],
  ["M9", 258.552, 254.360],
  ["M9", 258.552, 256.360],
  ["M9", 258.552, 258.360],
  ["M9", 258.552, 260.360],
  ["M9", 258.552, 262.360],
  ["M9", 258.552, 264.360],
  ["M9", 258.552, 266.360],
  ["M9", 258.552, 302.360],
  ["M9", 258.552, 304.360],
  ["M9", 258.552, 306.360],
  ["M9", 258.552, 308.360],
  ["M9", 258.552, 310.360],
  ["M9", 258.552, 312.360],
  ["M9", 258.552, 314.360],
  ["M9", 258.552, 316.360],
  ["M9", 258.552, 352.360],
  ["M9", 258.552, 354.360],
  ["M9", 258.552, 356.360],
  ["M9", 258.552, 358.360],
  ["M9", 258.552, 360.360],
  ["M9", 258.552, 362.360],
  ["M9", 258.552, 364.360],
  ["M9", 258.552, 366.360],
  ["M9", 258.552, 402.360],
  ["M9", 258.552, 404.360],
  ["M9", 258.552, 406.360],
  ["M9", 258.552, 408.360],
  ["M9", 258.552, 410.360],
  ["M9", 258.552, 412.360],
  ["M9", 258.552, 414.360],
  ["M9", 258.552, 416.360],
  ["M9", 258.552, 452.360],
  ["M9", 258.552, 454.360],
  ["M9", 258.552, 456.360],
  ["M9", 258.552, 458.360],
  ["M9", 258.552, 460.360],
  ["M9", 258.552, 462.360],
  ["M9", 258.552, 464.360],
  ["M9", 258.552, 466.360],
  ["M9", 308.552, 2.360],
  ["M9", 308.552, 4.360],
  ["M9", 308.552, 6.360],
  ["M9", 308.552, 8.360],
  ["M9", 308.552, 10.360],
  ["M9", 308.552, 12.360],
  ["M9", 308.552, 14.360],
  ["M9", 308.552, 16.360],
  ["M9", 308.552, 52.360],
  ["M9", 308.552, 54.360],
  ["M9", 308.552, 56.360],
  ["M9", 308.552, 58.360],
  ["M9", 308.552, 60.360],
  ["M9", 308.552, 62.360],
  ["M9", 308.552, 64.360],
  ["M9", 308.552, 66.360],
  ["M9", 308.552, 102.360],
  ["M9", 308.552, 104.360],
  ["M9", 308.552, 106.360],
  ["M9", 308.552, 108.360],
  ["M9", 308.552, 110.360],
  ["M9", 308.552, 112.360],
  ["M9", 308.552, 114.360],
  ["M9", 308.552, 116.360],
  ["M9", 308.552, 152.360],
  ["M9", 308.552, 154.360],
  ["M9", 308.552, 156.360],
  ["M9", 308.552, 158.360],
  ["M9", 308.552, 160.360],
  ["M9", 308.552, 162.360],
  ["M9", 308.552, 164.360],
  ["M9", 308.552, 166.360],
  ["M9", 308.552, 202.360],
  ["M9", 308.552, 204.360],
  ["M9", 308.552, 206.360],
  ["M9", 308.552, 208.360],
  ["M9", 308.552, 210.360],
  ["M9", 308.552, 212.360],
  ["M9", 308.552, 214.360],
  ["M9", 308.552, 216.360],
  ["M9", 308.552, 252.360],
  ["M9", 308.552, 254.360],
  ["M9", 308.552, 256.360],
  ["M9", 308.552, 258.360],
  ["M9", 308.552, 260.360],
  ["M9", 308.552, 262.360],
  ["M9", 308.552, 264.360],
  ["M9", 308.552, 266.360],
  ["M9", 308.552, 302.360],
  ["M9", 308.552, 304.360],
  ["M9", 308.552, 306.360],
  ["M9", 308.552, 308.360],
  ["M9", 308.552, 310.360],
  ["M9", 308.552, 312.360],
  ["M9", 308.552, 314.360],
  ["M9", 308.552, 316.360],
  ["M9", 308.552, 352.360],
  ["M9", 308.552, 354.360],
  ["M9", 308.552, 356.360],
  ["M9", 308.552, 358.360],
  ["M9", 308.552, 360.360],
  ["M9", 308.552, 362.360],
  ["M9", 308.552, 364.360],
  ["M9", 308.552, 366.360],
  ["M9", 308.552, 402.360],
  ["M9", 308.552, 404.360],
  ["M9", 308.552, 406.360],
  ["M9", 308.552, 408.360],
  ["M9", 308.552, 410.360],
  ["M9", 308.552, 412.360],
  ["M9", 308.552, 414.360],
  ["M9", 308.552, 416.360],
  ["M9", 308.552, 452.360],
  ["M9", 308.552, 454.360],
  ["M9", 308.552, 456.360],
  ["M9", 308.552, 458.360],
  ["M9", 308.552, 460.360],
  ["M9", 308.552, 462.360],
  ["M9", 308.552, 464.360],
  ["M9", 308.552, 466.360],
  ["M9", 358.552, 2.360],
  ["M9", 358.552, 4.360],
  ["M9", 358.552, 6.360],
  ["M9", 358.552, 8.360],
  ["M9", 358.552, 10.360],
  ["M9", 358.552, 12.360],
  ["M9", 358.552, 14.360],
  ["M9", 358.552, 16.360],
  ["M9", 358.552, 52.360],
  ["M9", 358.552, 54.360],
  ["M9", 358.552, 56.360],
  ["M9", 358.552, 58.360],
  ["M9", 358.552, 60.360],
  ["M9", 358.552, 62.360],
  ["M9", 358.552, 64.360],
  ["M9", 358.552, 66.360],
  ["M9", 358.552, 102.360],
  ["M9", 358.552, 104.360],
  ["M9", 358.552, 106.360],
  ["M9", 358.552, 108.360],
  ["M9", 358.552, 110.360],
  ["M9", 358.552, 112.360],
  ["M9", 358.552, 114.360],
  ["M9", 358.552, 116.360],
  ["M9", 358.552, 152.360],
  ["M9", 358.552, 154.360],
  ["M9", 358.552, 156.360],
  ["M9", 358.552, 158.360],
  ["M9", 358.552, 160.360],
  ["M9", 358.552, 162.360],
  ["M9", 358.552, 164.360],
  ["M9", 358.552, 166.360],
  ["M9", 358.552, 202.360],
  ["M9", 358.552, 204.360],
  ["M9", 358.552, 206.360],
  ["M9", 358.552, 208.360],
  ["M9", 358.552, 210.360],
  ["M9", 358.552, 212.360],
  ["M9", 358.552, 214.360],
  ["M9", 358.552, 216.360],
  ["M9", 358.552, 252.360],
  ["M9", 358.552, 254.360],
  ["M9", 358.552, 256.360],
  ["M9", 358.552, 258.360],
  ["M9", 358.552, 260.360],
  ["M9", 358.552, 262.360],
  ["M9", 358.552, 264.360],
  ["M9", 358.552, 266.360],
  ["M9", 358.552, 302.360],
  ["M9", 358.552, 304.360],
  ["M9", 358.552, 306.360],
  ["M9", 358.552, 308.360],
  ["M9", 358.552, 310.360],
  ["M9", 358.552, 312.360],
  ["M9", 358.552, 314.360],
  ["M9", 358.552, 316.360],
  ["M9", 358.552, 352.360],
  ["M9", 358.552, 354.360],
  ["M9", 358.552, 356.360],
  ["M9", 358.552, 358.360],
  ["M9", 358.552, 360.360],
  ["M9", 358.552, 362.360],
  ["M9", 358.552, 364.360],
  ["M9", 358.552, 366.360],
  ["M9", 358.552, 402.360],
  ["M9", 358.552, 404.360],
  ["M9", 358.552, 406.360],
  ["M9", 358.552, 408.360],
  ["M9", 358.552, 410.360],
  ["M9", 358.552, 412.360],
  ["M9", 358.552, 414.360],
  ["M9", 358.552, 416.360],
  ["M9", 358.552, 452.360],
  ["M9", 358.552, 454.360],
  ["M9", 358.552, 456.360],
  ["M9", 358.552, 458.360],
  ["M9", 358.552, 460.360],
  ["M9", 358.552, 462.360],
  ["M9", 358.552, 464.360],
  ["M9", 358.552, 466.360],
  ["M9", 408.552, 2.360],
  ["M9", 408.552, 4.360],
  ["M9", 408.552, 6.360],
  ["M9", 408.552, 8.360],
  ["M9", 408.552, 10.360],
  ["M9", 408.552, 12.360],
  ["M9", 408.552, 14.360],
  ["M9", 408.552, 16.360],
  ["M9", 408.552, 52.360],
  ["M9", 408.552, 54.360],
  ["M9", 408.552, 56.360],
  ["M9", 408.552, 58.360],
  ["M9", 408.552, 60.360],
  ["M9", 408.552, 62.360],
  ["M9", 408.552, 64.360],
  ["M9", 408.552, 66.360],
  ["M9", 408.552, 102.360],
  ["M9", 408.552, 104.360],
  ["M9", 408.552, 106.360],
  ["M9", 408.552, 108.360],
  ["M9", 408.552, 110.360],
  ["M9", 408.552, 112.360],
  ["M9", 408.552, 114.360],
  ["M9", 408.552, 116.360],
  ["M9", 408.552, 152.360],
  ["M9", 408.552, 154.360],
  ["M9", 408.552, 156.360],
  ["M9", 408.552, 158.360],
  ["M9", 408.552, 160.360],
  ["M9", 408.552, 162.360],
  ["M9", 408.552, 164.360],
  ["M9", 408.552, 166.360],
  ["M9", 408.552, 202.360],
  ["M9", 408.552, 204.360],
  ["M9", 408.552, 206.360],
  ["M9", 408.552, 208.360],
  ["M9", 408.552, 210.360],
  ["M9", 408.552, 212.360],
  ["M9", 408.552, 214.360],
  ["M9", 408.552, 216.360],
  ["M9", 408.552, 252.360],
  ["M9", 408.552, 254.360],
  ["M9", 408.552, 256.360],
  ["M9", 408.552, 258.360],
  ["M9", 408.552, 260.360],
  ["M9", 408.552, 262.360],
  ["M9", 408.552, 264.360],
  ["M9", 408.552, 266.360],
  ["M9", 408.552, 302.360],
  ["M9", 408.552, 304.360],
  ["M9", 408.552, 306.360],
  ["M9", 408.552, 308.360],
  ["M9", 408.552, 310.360],
  ["M9", 408.552, 312.360],
  ["M9", 408.552, 314.360],
  ["M9", 408.552, 316.360],
  ["M9", 408.552, 352.360],
  ["M9", 408.552, 354.360],
  ["M9", 408.552, 356.360],
  ["M9", 408.552, 358.360],
  ["M9", 408.552, 360.360],
  ["M9", 408.552, 362.360],
  ["M9", 408.552, 364.360],
  ["M9", 408.552, 366.360],
  ["M9", 408.552, 402.360],
  ["M9", 408.552, 404.360],
  ["M9", 408.552, 406.360],
  ["M9", 408.552, 408.360],
  ["M9", 408.552, 410.360],
  ["M9", 408.552, 412.360],
  ["M9", 408.552, 414.360],
  ["M9", 408.552, 416.360],
  ["M9", 408.552, 452.360],
  ["M9", 408.552, 454.360],
  ["M9", 408.552, 456.360],
  ["M9", 408.552, 458.360],
  ["M9", 408.552, 460.360],
  ["M9", 408.552, 462.360],
  ["M9", 408.552, 464.360],
  ["M9", 408.552, 466.360],
  ["M9", 458.552, 2.360],
  ["M9", 458.552, 4.360],
  ["M9", 458.552, 6.360],
  ["M9", 458.552, 8.360],
  ["M9", 458.552, 10.360],
  ["M9", 458.552, 12.360],
  ["M9", 458.552, 14.360],
  ["M9", 458.552, 16.360],
  ["M9", 458.552, 52.360],
  ["M9", 458.552, 54.360],
  ["M9", 458.552, 56.360],
  ["M9", 458.552, 58.360],
  ["M9", 458.552, 60.360],
  ["M9", 458.552, 62.360],
  ["M9", 458.552, 64.360],
  ["M9", 458.552, 66.360],
  ["M9", 458.552, 102.360],
  ["M9", 458.552, 104.360],
  ["M9", 458.552, 106.360],
  ["M9", 458.552, 108.360],
  ["M9", 458.552, 110.360],
  ["M9", 458.552, 112.360],
  ["M9", 458.552, 114.360],
  ["M9", 458.552, 116.360],
  ["M9", 458.552, 152.360],
  ["M9", 458.552, 154.360],
  ["M9", 458.552, 156.360],
  ["M9", 458.552, 158.360],
  ["M9", 458.552, 160.360],
  ["M9", 458.552, 162.360],
  ["M9", 458.552, 164.360],
  ["M9", 458.552, 166.360],
  ["M9", 458.552, 202.360],
  ["M9", 458.552, 204.360],
  ["M9", 458.552, 206.360],
  ["M9", 458.552, 208.360],
  ["M9", 458.552, 210.360],
  ["M9", 458.552, 212.360],
  ["M9", 458.552, 214.360],
  ["M9", 458.552, 216.360],
  ["M9", 458.552, 252.360],
  ["M9", 458.552, 254.360],
  ["M9", 458.552, 256.360],
  ["M9", 458.552, 258.360],
  ["M9", 458.552, 260.360],
  ["M9", 458.552, 262.360],
  ["M9", 458.552, 264.360],
  ["M9", 458.552, 266.360],
  ["M9", 458.552, 302.360],
  ["M9", 458.552, 304.360],
  ["M9", 458.552, 306.360],
  ["M9", 458.552, 308.360],
  ["M9", 458.552, 310.360],
  ["M9", 458.552, 312.360],
  ["M9", 458.552, 314.360],
  ["M9", 458.552, 316.360],
  ["M9", 458.552, 352.360],
  ["M9", 458.552, 354.360],
  ["M9", 458.552, 356.360],
  ["M9", 458.552, 358.360],
  ["M9", 458.552, 360.360],
  ["M9", 458.552, 362.360],
  ["M9", 458.552, 364.360],
  ["M9", 458.552, 366.360],
  ["M9", 458.552, 402.360],
  ["M9", 458.552, 404.360],
  ["M9", 458.552, 406.360],
  ["M9", 458.552, 408.360],
  ["M9", 458.552, 410.360],
  ["M9", 458.552, 412.360],
  ["M9", 458.552, 414.360],
  ["M9", 458.552, 416.360],
  ["M9", 458.552, 452.360],
  ["M9", 458.552, 454.360],
  ["M9", 458.552, 456.360],
  ["M9", 458.552, 458.360],
  ["M9", 458.552, 460.360],
  ["M9", 458.552, 462.360],
  ["M9", 458.552, 464.360],
  ["M9", 458.552, 466.360],
  ["M9", 508.552, 2.360],
  ["M9", 508.552, 4.360],
  ["M9", 508.552, 6.360],
  ["M9", 508.552, 8.360],
  ["M9", 508.552, 10.360],
  ["M9", 508.552, 12.360],
  ["M9", 508.552, 14.360],
  ["M9", 508.552, 16.360],
  ["M9", 508.552, 52.360],
  ["M9", 508.552, 54.360],
  ["M9", 508.552, 56.360],
  ["M9", 508.552, 58.360],
  ["M9", 508.552, 60.360],
  ["M9", 508.552, 62.360],
  ["M9", 508.552, 64.360],
  ["M9", 508.552, 66.360],
  ["M9", 508.552, 102.360],
  ["M9", 508.552, 104.360],
  ["M9", 508.552, 106.360],
  ["M9", 508.552, 108.360],
  ["M9", 508.552, 110.360],
  ["M9", 508.552, 112.360],
  ["M9", 508.552, 114.360],
  ["M9", 508.552, 116.360],
  ["M9", 508.552, 152.360],
  ["M9", 508.552, 154.360],
  ["M9", 508.552, 156.360],
  ["M9", 508.552, 158.360],
  ["M9", 508.552, 160.360],
  ["M9", 508.552, 162.360],
  ["M9", 508.552, 164.360],
  ["M9", 508.552, 166.360],
  ["M9", 508.552, 202.360],
  ["M9", 508.552, 204.360],
  ["M9", 508.552, 206.360],
  ["M9", 508.552, 208.360],
  ["M9", 508.552, 210.360],
  ["M9", 508.552, 212.360],
  ["M9", 508.552, 214.360],
  ["M9", 508.552, 216.360],
  ["M9", 508.552, 252.360],
  ["M9", 508.552, 254.360],
  ["M9", 508.552, 256.360],
  ["M9", 508.552, 258.360],
  ["M9", 508.552, 260.360],
  ["M9", 508.552, 262.360],
  ["M9", 508.552, 264.360],
  ["M9", 508.552, 266.360],
  ["M9", 508.552, 302.360],
  ["M9", 508.552, 304.360],
  ["M9", 508.552, 306.360],
  ["M9", 508.552, 308.360],
  ["M9", 508.552, 310.360],
  ["M9", 508.552, 312.360],
  ["M9", 508.552, 314.360],
  ["M9", 508.552, 316.360],
  ["M9", 508.552, 352.360],
  ["M9", 508.552, 354.360],
  ["M9", 508.552, 356.360],
  ["M9", 508.552, 358.360],
  ["M9", 508.552, 360.360],
  ["M9", 508.552, 362.360],
  ["M9", 508.552, 364.360],
  ["M9", 508.552, 366.360],
  ["M9", 508.552, 402.360],
  ["M9", 508.552, 404.360],
  ["M9", 508.552, 406.360],
  ["M9", 508.552, 408.360],
  ["M9", 508.552, 410.360],
  ["M9", 508.552, 412.360],
  ["M9", 508.552, 414.360],
  ["M9", 508.552, 416.360],
  ["M9", 508.552, 452.360],
  ["M9", 508.552, 454.360],
  ["M9", 508.552, 456.360],
  ["M9", 508.552, 458.360],
  ["M9", 508.552, 460.360],
  ["M9", 508.552, 462.360],
  ["M9", 508.552, 464.360],
  ["M9", 508.552, 466.360]
]
sources.VSS = [
  ["M9", 37.152, 27.360],
  ["M9", 37.152, 29.360],
  ["M9", 37.152, 31.360],
  ["M9", 37.152, 33.360],
  ["M9", 37.152, 35.360],
  ["M9", 37.152, 37.360],
  ["M9", 37.152, 39.360],
  ["M9", 37.152, 41.360],
  ["M9", 37.152, 77.360],
  ["M9", 37.152, 79.360],
  ["M9", 37.152, 81.360],
  ["M9", 37.152, 83.360],
  ["M9", 37.152, 85.360],
  ["M9", 37.152, 87.360],
  ["M9", 37.152, 89.360],
  ["M9", 37.152, 91.360],
  ["M9", 37.152, 127.360],
  ["M9", 37.152, 129.360],
  ["M9", 37.152, 131.360],
  ["M9", 37.152, 133.360],
  ["M9", 37.152, 135.360],
  ["M9", 37.152, 137.360],
  ["M9", 37.152, 139.360],
  ["M9", 37.152, 141.360],
  ["M9", 37.152, 177.360],
  ["M9", 37.152, 179.360],
  ["M9", 37.152, 181.360],
  ["M9", 37.152, 183.360],
  ["M9", 37.152, 185.360],
  ["M9", 37.152, 187.360],
  ["M9", 37.152, 189.360],
  ["M9", 37.152, 191.360],
  ["M9", 37.152, 227.360],
  ["M9", 37.152, 229.360],
  ["M9", 37.152, 231.360],
  ["M9", 37.152, 233.360],
  ["M9", 37.152, 235.360],
  ["M9", 37.152, 237.360],
  ["M9", 37.152, 239.360],
  ["M9", 37.152, 241.360],
  ["M9", 37.152, 277.360],
  ["M9", 37.152, 279.360],
  ["M9", 37.152, 281.360],
  ["M9", 37.152, 283.360],
  ["M9", 37.152, 285.360],
  ["M9", 37.152, 287.360],
  ["M9", 37.152, 289.360],
  ["M9", 37.152, 291.360],
  ["M9", 37.152, 327.360],
  ["M9", 37.152, 329.360],
  ["M9", 37.152, 331.360],
  ["M9", 37.152, 333.360],
  ["M9", 37.152, 335.360],
  ["M9", 37.152, 337.360],
  ["M9", 37.152, 339.360],
  ["M9", 37.152, 341.360],
  ["M9", 37.152, 377.360],
  ["M9", 37.152, 379.360],
  ["M9", 37.152, 381.360],
  ["M9", 37.152, 383.360],
  ["M9", 37.152, 385.360],
  ["M9", 37.152, 387.360],
  ["M9", 37.152, 389.360],
  ["M9", 37.152, 391.360],
  ["M9", 37.152, 427.360],
  ["M9", 37.152, 429.360],
  ["M9", 37.152, 431.360],
  ["M9", 37.152, 433.360],
  ["M9", 37.152, 435.360],
  ["M9", 37.152, 437.360],
  ["M9", 37.152, 439.360],
  ["M9", 37.152, 441.360],
  ["M9", 87.152, 27.360],
  ["M9", 87.152, 29.360],
  ["M9", 87.152, 31.360],
  ["M9", 87.152, 33.360],
  ["M9", 87.152, 35.360],
  ["M9", 87.152, 37.360],
  ["M9", 87.152, 39.360],
  ["M9", 87.152, 41.360],
  ["M9", 87.152, 77.360],
  ["M9", 87.152, 79.360],
  ["M9", 87.152, 81.360],
  ["M9", 87.152, 83.360],
  ["M9", 87.152, 85.360],
  ["M9", 87.152, 87.360],
  ["M9", 87.152, 89.360],
  ["M9", 87.152, 91.360],
  ["M9", 87.152, 127.360],
  ["M9", 87.152, 129.360],
  ["M9", 87.152, 131.360],
  ["M9", 87.152, 133.360],
  ["M9", 87.152, 135.360],
  ["M9", 87.152, 137.360],
  ["M9", 87.152, 139.360],
  ["M9", 87.152, 141.360],
  ["M9", 87.152, 177.360],
  ["M9", 87.152, 179.360],
  ["M9", 87.152, 181.360],
  ["M9", 87.152, 183.360],
  ["M9", 87.152, 185.360],
  ["M9", 87.152, 187.360],
  ["M9", 87.152, 189.360],
  ["M9", 87.152, 191.360],
  ["M9", 87.152, 227.360],
  ["M9", 87.152, 229.360],
  ["M9", 87.152, 231.360],
  ["M9", 87.152, 233.360],
  ["M9", 87.152, 235.360],
  ["M9", 87.152, 237.360],
  ["M9", 87.152, 239.360],
  ["M9", 87.152, 241.360],
  ["M9", 87.152, 277.360],
  ["M9", 87.152, 279.360],
  ["M9", 87.152, 281.360],
  ["M9", 87.152, 283.360],
  ["M9", 87.152, 285.360],
  ["M9", 87.152, 287.360],
  ["M9", 87.152, 289.360],
  ["M9", 87.152, 291.360],
  ["M9", 87.152, 327.360],
  ["M9", 87.152, 329.360],
  ["M9", 87.152, 331.360],
  ["M9", 87.152, 333.360],
  ["M9", 87.152, 335.360],
  ["M9", 87.152, 337.360],
  ["M9", 87.152, 339.360],
  ["M9", 87.152, 341.360],
  ["M9", 87.152, 377.360],
  ["M9", 87.152, 379.360],
  ["M9", 87.152, 381.360],
  ["M9", 87.152, 383.360],
  ["M9", 87.152, 385.360],
  ["M9", 87.152, 387.360],
  ["M9", 87.152, 389.360],
  ["M9", 87.152, 391.360],
  ["M9", 87.152, 427.360],
  ["M9", 87.152, 429.360],
  ["M9", 87.152, 431.360],
  ["M9", 87.152, 433.360],
  ["M9", 87.152, 435.360],
  ["M9", 87.152, 437.360],
  ["M9", 87.152, 439.360],
  ["M9", 87.152, 441.360],
  ["M9", 137.152, 27.360],
  ["M9", 137.152, 29.360],
  ["M9", 137.152, 31.360],
  ["M9", 137.152, 33.360],
  ["M9", 137.152, 35.360],
  ["M9", 137.152, 37.360],
  ["M9", 137.152, 39.360],
  ["M9", 137.152, 41.360],
  ["M9", 137.152, 77.360],
  ["M9", 137.152, 79.360],
  ["M9", 137.152, 81.360],
  ["M9", 137.152, 83.360],
  ["M9", 137.152, 85.360],
  ["M9", 137.152, 87.360],
  ["M9", 137.152, 89.360],
  ["M9", 137.152, 91.360],
  ["M9", 137.152, 127.360],
  ["M9", 137.152, 129.360],
  ["M9", 137.152, 131.360],
  ["M9", 137.152, 133.360],
  ["M9", 137.152, 135.360],
  ["M9", 137.152, 137.360],
  ["M9", 137.152, 139.360],
  ["M9", 137.152, 141.360],
  ["M9", 137.152, 177.360],
  ["M9", 137.152, 179.360],
  ["M9", 137.152, 181.360],
  ["M9", 137.152, 183.360],
  ["M9", 137.152, 185.360],
  ["M9", 137.152, 187.360],
  ["M9", 137.152, 189.360],
  ["M9", 137.152, 191.360],
  ["M9", 137.152, 227.360],
  ["M9", 137.152, 229.360],
  ["M9", 137.152, 231.360],
  ["M9", 137.152, 233.360],
  ["M9", 137.152, 235.360],
  ["M9", 137.152, 237.360],
  ["M9", 137.152, 239.360],
  ["M9", 137.152, 241.360],
  ["M9", 137.152, 277.360],
  ["M9", 137.152, 279.360],
  ["M9", 137.152, 281.360],
  ["M9", 137.152, 283.360],
  ["M9", 137.152, 285.360],
  ["M9", 137.152, 287.360],
  ["M9", 137.152, 289.360],
  ["M9", 137.152, 291.360],
  ["M9", 137.152, 327.360],
  ["M9", 137.152, 329.360],
  ["M9", 137.152, 331.360],
  ["M9", 137.152, 333.360],
  ["M9", 137.152, 335.360],
  ["M9", 137.152, 337.360],
  ["M9", 137.152, 339.360],
  ["M9", 137.152, 341.360],
  ["M9", 137.152, 377.360],
  ["M9", 137.152, 379.360],
  ["M9", 137.152, 381.360],
  ["M9", 137.152, 383.360],
  ["M9", 137.152, 385.360],
  ["M9", 137.152, 387.360],
  ["M9", 137.152, 389.360],
  ["M9", 137.152, 391.360],
  ["M9", 137.152, 427.360],
  ["M9", 137.152, 429.360],
  ["M9", 137.152, 431.360],
  ["M9", 137.152, 433.360],
  ["M9", 137.152, 435.360],
  ["M9", 137.152, 437.360],
  ["M9", 137.152, 439.360],
  ["M9", 137.152, 441.360],
  ["M9", 187.152, 27.360],
  ["M9", 187.152, 29.360],
  ["M9", 187.152, 31.360],
  ["M9", 187.152, 33.360],
  ["M9", 187.152, 35.360],
  ["M9", 187.152, 37.360],
  ["M9", 187.152, 39.360],
  ["M9", 187.152, 41.360],
  ["M9", 187.152, 77.360],
  ["M9", 187.152, 79.360],
  ["M9", 187.152, 81.360],
  ["M9", 187.152, 83.360],
  ["M9", 187.152, 85.360],
  ["M9", 187.152, 87.360],
  ["M9", 187.152, 89.360],
  ["M9", 187.152, 91.360],
  ["M9", 187.152, 127.360],
  ["M9", 187.152, 129.360],
  ["M9", 187.152, 131.360],
  ["M9", 187.152, 133.360],
  ["M9", 187.152, 135.360],
  ["M9", 187.152, 137.360],
  ["M9", 187.152, 139.360],
  ["M9", 187.152, 141.360],
  ["M9", 187.152, 177.360],
  ["M9", 187.152, 179.360],
  ["M9", 187.152, 181.360],
  ["M9", 187.152, 183.360],
  ["M9", 187.152, 185.360],
  ["M9", 187.152, 187.360],
  ["M9", 187.152, 189.360],
  ["M9", 187.152, 191.360],
  ["M9", 187.152, 227.360],
  ["M9", 187.152, 229.360],
  ["M9", 187.152, 231.360],
  ["M9", 187.152, 233.360],
  ["M9", 187.152, 235.360],
  ["M9", 187.152, 237.360],
  ["M9", 187.152, 239.360],
  ["M9", 187.152, 241.360],
  ["M9", 187.152, 277.360],
  ["M9", 187.152, 279.360],
  ["M9", 187.152, 281.360],
  ["M9", 187.152, 283.360],
  ["M9", 187.152, 285.360],
  ["M9", 187.152, 287.360],
  ["M9", 187.152, 289.360],
  ["M9", 187.152, 291.360],
  ["M9", 187.152, 327.360],
  ["M9", 187.152, 329.360],
  ["M9", 187.152, 331.360],
  ["M9", 187.152, 333.360],
  ["M9", 187.152, 335.360],
  ["M9", 187.152, 337.360],
  ["M9", 187.152, 339.360],
  ["M9", 187.152, 341.360],
  ["M9", 187.152, 377.360],
  ["M9", 187.152, 379.360],
  ["M9", 187.152, 381.360],
  ["M9", 187.152, 383.360],
  ["M9", 187.152, 385.360],
  ["M9", 187.152, 387.360],
  ["M9", 187.152, 389.360],
  ["M9", 187.152, 391.360],
  ["M9", 187.152, 427.360],
  ["M9", 187.152, 429.360],
  ["M9", 187.152, 431.360],
  ["M9", 187.152, 433.360],
  ["M9", 187.152, 435.360],
  ["M9", 187.152, 437.360],
  ["M9", 187.152, 439.360],
  ["M9", 187.152, 441.360],
  ["M9", 237.152, 27.360],
  ["M9", 237.152, 29.360],
  ["M9", 237.152, 31.360],
  ["M9", 237.152, 33.360],
  ["M9", 237.152, 35.360],
  ["M9", 237.152, 37.360],
  ["M9", 237.152, 39.360],
  ["M9", 237.152, 41.360],
  ["M9", 237.152, 77.360],
  ["M9", 237.152, 79.360],
  ["M9", 237.152, 81.360],
  ["M9", 237.152, 83.360],
  ["M9", 237.152, 85.360],
  ["M9", 237.152, 87.360],
  ["M9", 237.152, 89.360],
  ["M9", 237.152, 91.360],
  ["M9", 237.152, 127.360],
  ["M9", 237.152, 129.360],
  ["M9", 237.152, 131.360],
  ["M9", 237.152, 133.360],
  ["M9", 237.152, 135.360],
  ["M9", 237.152, 137.360],
  ["M9", 237.152, 139.360],
  ["M9", 237.152, 141.360],
  ["M9", 237.152, 177.360],
  ["M9", 237.152, 179.360],
  ["M9", 237.152, 181.360],
  ["M9", 237.152, 183.360],
  ["M9", 237.152, 185.360],
  ["M9", 237.152, 187.360],
  ["M9", 237.152, 189.360],
  ["M9", 237.152, 191.360],
  ["M9", 237.152, 227.360],
  ["M9", 237.152, 229.360],
  ["M9", 237.152, 231.360],
  ["M9", 237.152, 233.360],
  ["M9", 237.152, 235.360],
  ["M9", 237.152, 237.360],
  ["M9", 237.152, 239.360],
  ["M9", 237.152, 241.360],
  ["M9", 237.152, 277.360],
  ["M9", 237.152, 279.360],
  ["M9", 237.152, 281.360],
  ["M9", 237.152, 283.360],
  ["M9", 237.152, 285.360],
  ["M9", 237.152, 287.360],
  ["M9", 237.152, 289.360],
  ["M9", 237.152, 291.360],
  ["M9", 237.152, 327.360],
  ["M9", 237.152, 329.360],
  ["M9", 237.152, 331.360],
  ["M9", 237.152, 333.360],
  ["M9", 237.152, 335.360],
  ["M9", 237.152, 337.360],
  ["M9", 237.152, 339.360],
  ["M9", 237.152, 341.360],
  ["M9", 237.152, 377.360],
  ["M9", 237.152, 379.360],
  ["M9", 237.152, 381.360],
  ["M9", 237.152, 383.360],
  ["M9", 237.152, 385.360],
  ["M9", 237.152, 387.360],
  ["M9", 237.152, 389.360],
  ["M9", 237.152, 391.360],
  ["M9", 237.152, 427.360],
  ["M9", 237.152, 429.360],
  ["M9", 237.152, 431.360],
  ["M9", 237.152, 433.360],
  ["M9", 237.152, 435.360],
  ["M9", 237.152, 437.360],
  ["M9", 237.152, 439.360],
  ["M9", 237.152, 441.360],
  ["M9", 287.152, 27.360],
  ["M9", 287.152, 29.360],
  ["M9", 287.152, 31.360],
  ["M9", 287.152, 33.360],
  ["M9", 287.152, 35.360],
  ["M9", 287.152, 37.360],
  ["M9", 287.152, 39.360],
  ["M9", 287.152, 41.360],
  ["M9", 287.152, 77.360],
  ["M9", 287.152, 79.360],
  ["M9", 287.152, 81.360],
  ["M9", 287.152, 83.360],
  ["M9", 287.152, 85.360],
  ["M9", 287.152, 87.360],
  ["M9", 287.152, 89.360],
  ["M9", 287.152, 91.360],
  ["M9", 287.152, 127.360],
  ["M9", 287.152, 129.360],
  ["M9", 287.152, 131.360],
  ["M9", 287.152, 133.360],
  ["M9", 287.152, 135.360],
  ["M9", 287.152, 137.360],
  ["M9", 287.152, 139.360],
  ["M9", 287.152, 141.360],
  ["M9", 287.152, 177.360],
  ["M9", 287.152, 179.360],
  ["M9", 287.152, 181.360],
  ["M9", 287.152, 183.360],
  ["M9", 287.152, 185.360],
  ["M9", 287.152, 187.360],
  ["M9", 287.152, 189.360],
  ["M9", 287.152, 191.360],
  ["M9", 287.152, 227.360],
  ["M9", 287.152, 229.360],
  ["M9", 287.152, 231.360],
  ["M9", 287.152, 233.360],
  ["M9", 287.152, 235.360],
  ["M9", 287.152, 237.360],
  ["M9", 287.152, 239.360],
  ["M9", 287.152, 241.360],
  ["M9", 287.152, 277.360],
  ["M9", 287.152, 279.360],
  ["M9", 287.152, 281.360],
  ["M9", 287.152, 283.360],
  ["M9", 287.152, 285.360],
  ["M9", 287.152, 287.360],
  ["M9", 287.152, 289.360],
  ["M9", 287.152, 291.360],
  ["M9", 287.152, 327.360],
  ["M9", 287.152, 329.360],
  ["M9", 287.152, 331.360],
  ["M9", 287.152, 333.360],
  ["M9", 287.152, 335.360],
  ["M9", 287.152, 337.360],
  ["M9", 287.152, 339.360],
  ["M9", 287.152, 341.360],
  ["M9", 287.152, 377.360],
  ["M9", 287.152, 379.360],
  ["M9", 287.152, 381.360],
  ["M9", 287.152, 383.360],
  ["M9", 287.152, 385.360],
  ["M9", 287.152, 387.360],
  ["M9", 287.152, 389.360],
  ["M9", 287.152, 391.360],
  ["M9", 287.152, 427.360],
  ["M9", 287.152, 429.360],
  ["M9", 287.152, 431.360],
  ["M9", 287.152, 433.360],
  ["M9", 287.152, 435.360],
  ["M9", 287.152, 437.360],
  ["M9", 287.152, 439.360],
  ["M9", 287.152, 441.360],
  ["M9", 337.152, 27.360],
  ["M9", 337.152, 29.360],
  ["M9", 337.152, 31.360],
  ["M9", 337.152, 33.360],
  ["M9", 337.152, 35.360],
  ["M9", 337.152, 37.360],
  ["M9", 337.152, 39.360],
  ["M9", 337.152, 41.360],
  ["M9", 337.152, 77.360],
  ["M9", 337.152, 79.360],
  ["M9", 337.152, 81.360],
  ["M9", 337.152, 83.360],
  ["M9", 337.152, 85.360],
  ["M9", 337.152, 87.360],
  ["M9", 337.152, 89.360],
  ["M9", 337.152, 91.360],
  ["M9", 337.152, 127.360],
  ["M9", 337.152, 129.360],
  ["M9", 337.152, 131.360],
  ["M9", 337.152, 133.360],
  ["M9", 337.152, 135.360],
  ["M9", 337.152, 137.360],
  ["M9", 337.152, 139.360],
  ["M9", 337.152, 141.360],
  ["M9", 337.152, 177.360],
  ["M9", 337.152, 179.360],
  ["M9", 337.152, 181.360],
  ["M9", 337.152, 183.360],
  ["M9", 337.152, 185.360],
  ["M9", 337.152, 187.360],
  ["M9", 337.152, 189.360],
  ["M9", 337.152, 191.360],
  ["M9", 337.152, 227.360],
  ["M9", 337.152, 229.360],
  ["M9", 337.152, 231.360],
  ["M9", 337.152, 233.360],
  ["M9", 337.152, 235.360],
  ["M9", 337.152, 237.360],
  ["M9", 337.152, 239.360],
  ["M9", 337.152, 241.360],
  ["M9", 337.152, 277.360],
  ["M9", 337.152, 279.360],
  ["M9", 337.152, 281.360],
  ["M9", 337.152, 283.360],
  ["M9", 337.152, 285.360],
  ["M9", 337.152, 287.360],
  ["M9", 337.152, 289.360],
  ["M9", 337.152, 291.360],
  ["M9", 337.152, 327.360],
  ["M9", 337.152, 329.360],
  ["M9", 337.152, 331.360],
  ["M9", 337.152, 333.360],
  ["M9", 337.152, 335.360],
  ["M9", 337.152, 337.360],
  ["M9", 337.152, 339.360],
  ["M9", 337.152, 341.360],
  ["M9", 337.152, 377.360],
  ["M9", 337.152, 379.360],
  ["M9", 337.152, 381.360],
  ["M9", 337.152, 383.360],
  ["M9", 337.152, 385.360],
  ["M9", 337.152, 387.360],
  ["M9", 337.152, 389.360],
  ["M9", 337.152, 391.360],
  ["M9", 337.152, 427.360],
  ["M9", 337.152, 429.360],
  ["M9", 337.152, 431.360],
  ["M9", 337.152, 433.360],
  ["M9", 337.152, 435.360],
  ["M9", 337.152, 437.360],
  ["M9", 337.152, 439.360],
  ["M9", 337.152, 441.360],
  ["M9", 387.152, 27.360],
  ["M9", 387.152, 29.360],
  ["M9", 387.152, 31.360],
  ["M9", 387.152, 33.360],
  ["M9", 387.152, 35.360],
  ["M9", 387.152, 37.360],
  ["M9", 387.152, 39.360],
  ["M9", 387.152, 41.360],
  ["M9", 387.152, 77.360],
  ["M9", 387.152, 79.360],
  ["M9", 387.152, 81.360],
  ["M9", 387.152, 83.360],
  ["M9", 387.152, 85.360],
  ["M9", 387.152, 87.360],
  ["M9", 387.152, 89.360],
  ["M9", 387.152, 91.360],
  ["M9", 387.152, 127.360],
  ["M9", 387.152, 129.360],
  ["M9", 387.152, 131.360],
  ["M9", 387.152, 133.360],
  ["M9", 387.152, 135.360],
  ["M9", 387.152, 137.360],
  ["M9", 387.152, 139.360],
  ["M9", 387.152, 141.360],
  ["M9", 387.152, 177.360],
  ["M9", 387.152, 179.360],
  ["M9", 387.152, 181.360],
  ["M9", 387.152, 183.360],
  ["M9", 387.152, 185.360],
  ["M9", 387.152, 187.360],
  ["M9", 387.152, 189.360],
  ["M9", 387.152, 191.360],
  ["M9", 387.152, 227.360],
  ["M9", 387.152, 229.360],
  ["M9", 387.152, 231.360],
  ["M9", 387.152, 233.360],
  ["M9", 387.152, 235.360],
  ["M9", 387.152, 237.360],
  ["M9", 387.152, 239.360],
  ["M9", 387.152, 241.360],
  ["M9", 387.152, 277.360],
  ["M9", 387.152, 279.360],
  ["M9", 387.152, 281.360],
  ["M9", 387.152, 283.360],
  ["M9", 387.152, 285.360],
  ["M9", 387.152, 287.360],
  ["M9", 387.152, 289.360],
  ["M9", 387.152, 291.360],
  ["M9", 387.152, 327.360],
  ["M9", 387.152, 329.360],
  ["M9", 387.152, 331.360],
  ["M9", 387.152, 333.360],
  ["M9", 387.152, 335.360],
  ["M9", 387.152, 337.360],
  ["M9", 387.152, 339.360],
  ["M9", 387.152, 341.360],
  ["M9", 387.152, 377.360],
  ["M9", 387.152, 379.360],
  ["M9", 387.152, 381.360],
  ["M9", 387.152, 383.360],
  ["M9", 387.152, 385.360],
  ["M9", 387.152, 387.360],
  ["M9", 387.152, 389.360],
  ["M9", 387.152, 391.360],
  ["M9", 387.152, 427.360],
  ["M9", 387.152, 429.360],
  ["M9", 387.152, 431.360],
  ["M9", 387.152, 433.360],
  ["M9", 387.152, 435.360],
  ["M9", 387.152, 437.360],
  ["M9", 387.152, 439.360],
  ["M9", 387.152, 441.360],
  ["M9", 437.152, 27.360],
  ["M9", 437.152, 29.360],
  ["M9", 437.152, 31.360],
  ["M9", 437.152, 33.360],
  ["M9", 437.152, 35.360],
  ["M9", 437.152, 37.360],
  ["M9", 437.152, 39.360],
  ["M9", 437.152, 41.360],
  ["M9", 437.152, 77.360],
  ["M9", 437.152, 79.360],
  ["M9", 437.152, 81.360],
  ["M9", 437.152, 83.360],
  ["M9", 437.152, 85.360],
  ["M9", 437.152, 87.360],
  ["M9", 437.152, 89.360],
  ["M9", 437.152, 91.360],
  ["M9", 437.152, 127.360],
  ["M9", 437.152, 129.360],
  ["M9", 437.152, 131.360],
  ["M9", 437.152, 133.360],
  ["M9", 437.152, 135.360],
  ["M9", 437.152, 137.360],
  ["M9", 437.152, 139.360],
  ["M9", 437.152, 141.360],
  ["M9", 437.152, 177.360],
  ["M9", 437.152, 179.360],
  ["M9", 437.152, 181.360],
  ["M9", 437.152, 183.360],
  ["M9", 437.152, 185.360],
  ["M9", 437.152, 187.360],
  ["M9", 437.152, 189.360],
  ["M9", 437.152, 191.360],
  ["M9", 437.152, 227.360],
  ["M9", 437.152, 229.360],
  ["M9", 437.152, 231.360],
  ["M9", 437.152, 233.360],
  ["M9", 437.152, 235.360],
  ["M9", 437.152, 237.360],
  ["M9", 437.152, 239.360],
  ["M9", 437.152, 241.360],
  ["M9", 437.152, 277.360],
  ["M9", 437.152, 279.360],
  ["M9", 437.152, 281.360],
  ["M9", 437.152, 283.360],
  ["M9", 437.152, 285.360],
  ["M9", 437.152, 287.360],
  ["M9", 437.152, 289.360],
  ["M9", 437.152, 291.360],
  ["M9", 437.152, 327.360],
  ["M9", 437.152, 329.360],
  ["M9", 437.152, 331.360],
  ["M9", 437.152, 333.360],
  ["M9", 437.152, 335.360],
  ["M9", 437.152, 337.360],
  ["M9", 437.152, 339.360],
  ["M9", 437.152, 341.360],
  ["M9", 437.152, 377.360],
  ["M9", 437.152, 379.360],
  ["M9", 437.152, 381.360],
  ["M9", 437.152, 383.360],
  ["M9", 437.152, 385.360],
  ["M9", 437.152, 387.360],
  ["M9", 437.152, 389.360],
  ["M9", 437.152, 391.360],
  ["M9", 437.152, 427.360],
  ["M9", 437.152, 429.360],
  ["M9", 437.152, 431.360],
  ["M9", 437.152, 433.360],
  ["M9", 437.152, 435.360],
  ["M9", 437.152, 437.360],
  ["M9", 437.152, 439.360],
  ["M9", 437.152, 441.360],
  ["M9", 487.152, 27.360],
  ["M9", 487.152, 29.360],
  ["M9", 487.152, 31.360],
  ["M9", 487.152, 33.360],
  ["M9", 487.152, 35.360],
  ["M9", 487.152, 37.360],
  ["M9", 487.152, 39.360],
  ["M9", 487.152, 41.360],
  ["M9", 487.152, 77.360],
  ["M9", 487.152, 79.360],
  ["M9", 487.152, 81.360],
  ["M9", 487.152, 83.360],
  ["M9", 487.152, 85.360],
  ["M9", 487.152, 87.360],
  ["M9", 487.152, 89.360],
  ["M9", 487.152, 91.360],
  ["M9", 487.152, 127.360],
  ["M9", 487.152, 129.360],
  ["M9", 487.152, 131.360],
  ["M9", 487.152, 133.360],
  ["M9", 487.152, 135.360],
  ["M9", 487.152, 137.360],
  ["M9", 487.152, 139.360],
  ["M9", 487.152, 141.360],
  ["M9", 487.152, 177.360],
  ["M9", 487.152, 179.360],
  ["M9", 487.152, 181.360],
  ["M9", 487.152, 183.360],
  ["M9", 487.152, 185.360],
  ["M9", 487.152, 187.360],
  ["M9", 487.152, 189.360],
  ["M9", 487.152, 191.360],
  ["M9", 487.152, 227.360],
  ["M9", 487.152, 229.360],
  ["M9", 487.152, 231.360],
  ["M9", 487.152, 233.360],
  ["M9", 487.152, 235.360],
  ["M9", 487.152, 237.360],
  ["M9", 487.152, 239.360],
  ["M9", 487.152, 241.360],
  ["M9", 487.152, 277.360],
  ["M9", 487.152, 279.360],
  ["M9", 487.152, 281.360],
  ["M9", 487.152, 283.360],
  ["M9", 487.152, 285.360],
  ["M9", 487.152, 287.360],
  ["M9", 487.152, 289.360],
  ["M9", 487.152, 291.360],
  ["M9", 487.152, 327.360],
  ["M9", 487.152, 329.360],
  ["M9", 487.152, 331.360],
  ["M9", 487.152, 333.360],
  ["M9", 487.152, 335.360],
  ["M9", 487.152, 337.360],
  ["M9", 487.152, 339.360],
  ["M9", 487.152, 341.360],
  ["M9", 487.152, 377.360],
  ["M9", 487.152, 379.360],
  ["M9", 487.152, 381.360],
  ["M9", 487.152, 383.360],
  ["M9", 487.152, 385.360],
  ["M9", 487.152, 387.360],
  ["M9", 487.152, 389.360],
  ["M9", 487.152, 391.360],
  ["M9", 487.152, 427.360],
  ["M9", 487.152, 429.360],
  ["M9", 487.152, 431.360],
  ["M9", 487.152, 433.360],
  ["M9", 487.152, 435.360],
  ["M9", 487.152, 437.360],
  ["M9", 487.152, 439.360],
  ["M9", 487.152, 441.360]
]
