# CABASA-QRD top: implementation settings on top of the specification's limits
include = "signoff/qrd_top.limits.toml"
design = "designs/qrd_top.json"

[files]
synth = "build/qrd_top/synth/synth.v"
def = "build/qrd_top/final/qrd_top.def"
gds = "build/qrd_top/final/qrd_top.gds"

# Bump array: a 16 um bump every 40 um in x and y for each rail, on every other M9 strap of its net, and
# each bump stands as three feed points 4 um apart along its strap under the pad. VDD bumps sit at
# x = 12 + 40 i um and y = 20 + 40 j um, VSS bumps at x = 22 + 40 i um and y = 40 + 40 j um. One line
# is one bump.
[power]
sources.VDD = [
    ["M9", 12.0, 16.0], ["M9", 12.0, 20.0], ["M9", 12.0, 24.0],
    ["M9", 12.0, 56.0], ["M9", 12.0, 60.0], ["M9", 12.0, 64.0],
    ["M9", 12.0, 96.0], ["M9", 12.0, 100.0], ["M9", 12.0, 104.0],
    ["M9", 12.0, 136.0], ["M9", 12.0, 140.0], ["M9", 12.0, 144.0],
    ["M9", 12.0, 176.0], ["M9", 12.0, 180.0], ["M9", 12.0, 184.0],
    ["M9", 12.0, 216.0], ["M9", 12.0, 220.0], ["M9", 12.0, 224.0],
    ["M9", 12.0, 256.0], ["M9", 12.0, 260.0], ["M9", 12.0, 264.0],
    ["M9", 12.0, 296.0], ["M9", 12.0, 300.0], ["M9", 12.0, 304.0],
    ["M9", 12.0, 336.0], ["M9", 12.0, 340.0], ["M9", 12.0, 344.0],
    ["M9", 12.0, 376.0], ["M9", 12.0, 380.0], ["M9", 12.0, 384.0],
    ["M9", 12.0, 416.0], ["M9", 12.0, 420.0], ["M9", 12.0, 424.0],
    ["M9", 12.0, 456.0], ["M9", 12.0, 460.0], ["M9", 12.0, 464.0],
    ["M9", 12.0, 496.0], ["M9", 12.0, 500.0], ["M9", 12.0, 504.0],
    ["M9", 12.0, 536.0], ["M9", 12.0, 540.0], ["M9", 12.0, 544.0],
    ["M9", 52.0, 16.0], ["M9", 52.0, 20.0], ["M9", 52.0, 24.0],
    ["M9", 52.0, 56.0], ["M9", 52.0, 60.0], ["M9", 52.0, 64.0],
    ["M9", 52.0, 96.0], ["M9", 52.0, 100.0], ["M9", 52.0, 104.0],
    ["M9", 52.0, 136.0], ["M9", 52.0, 140.0], ["M9", 52.0, 144.0],
    ["M9", 52.0, 176.0], ["M9", 52.0, 180.0], ["M9", 52.0, 184.0],
    ["M9", 52.0, 216.0], ["M9", 52.0, 220.0], ["M9", 52.0, 224.0],
    ["M9", 52.0, 256.0], ["M9", 52.0, 260.0], ["M9", 52.0, 264.0],
    ["M9", 52.0, 296.0], ["M9", 52.0, 300.0], ["M9", 52.0, 304.0],
    ["M9", 52.0, 336.0], ["M9", 52.0, 340.0], ["M9", 52.0, 344.0],
    ["M9", 52.0, 376.0], ["M9", 52.0, 380.0], ["M9", 52.0, 384.0],
    ["M9", 52.0, 416.0], ["M9", 52.0, 420.0], ["M9", 52.0, 424.0],
    ["M9", 52.0, 456.0], ["M9", 52.0, 460.0], ["M9", 52.0, 464.0],
    ["M9", 52.0, 496.0], ["M9", 52.0, 500.0], ["M9", 52.0, 504.0],
    ["M9", 52.0, 536.0], ["M9", 52.0, 540.0], ["M9", 52.0, 544.0],
    ["M9", 92.0, 16.0], ["M9", 92.0, 20.0], ["M9", 92.0, 24.0],
    ["M9", 92.0, 56.0], ["M9", 92.0, 60.0], ["M9", 92.0, 64.0],
    ["M9", 92.0, 96.0], ["M9", 92.0, 100.0], ["M9", 92.0, 104.0],
    ["M9", 92.0, 136.0], ["M9", 92.0, 140.0], ["M9", 92.0, 144.0],
    ["M9", 92.0, 176.0], ["M9", 92.0, 180.0], ["M9", 92.0, 184.0],
    ["M9", 92.0, 216.0], ["M9", 92.0, 220.0], ["M9", 92.0, 224.0],
    ["M9", 92.0, 256.0], ["M9", 92.0, 260.0], ["M9", 92.0, 264.0],
    ["M9", 92.0, 296.0], ["M9", 92.0, 300.0], ["M9", 92.0, 304.0],
    ["M9", 92.0, 336.0], ["M9", 92.0, 340.0], ["M9", 92.0, 344.0],
    ["M9", 92.0, 376.0], ["M9", 92.0, 380.0], ["M9", 92.0, 384.0],
    ["M9", 92.0, 416.0], ["M9", 92.0, 420.0], ["M9", 92.0, 424.0],
    ["M9", 92.0, 456.0], ["M9", 92.0, 460.0], ["M9", 92.0, 464.0],
    ["M9", 92.0, 496.0], ["M9", 92.0, 500.0], ["M9", 92.0, 504.0],
    ["M9", 92.0, 536.0], ["M9", 92.0, 540.0], ["M9", 92.0, 544.0],
    ["M9", 132.0, 16.0], ["M9", 132.0, 20.0], ["M9", 132.0, 24.0],
    ["M9", 132.0, 56.0], ["M9", 132.0, 60.0], ["M9", 132.0, 64.0],
    ["M9", 132.0, 96.0], ["M9", 132.0, 100.0], ["M9", 132.0, 104.0],
    ["M9", 132.0, 136.0], ["M9", 132.0, 140.0], ["M9", 132.0, 144.0],
    ["M9", 132.0, 176.0], ["M9", 132.0, 180.0], ["M9", 132.0, 184.0],
    ["M9", 132.0, 216.0], ["M9", 132.0, 220.0], ["M9", 132.0, 224.0],
    ["M9", 132.0, 256.0], ["M9", 132.0, 260.0], ["M9", 132.0, 264.0],
    ["M9", 132.0, 296.0], ["M9", 132.0, 300.0], ["M9", 132.0, 304.0],
    ["M9", 132.0, 336.0], ["M9", 132.0, 340.0], ["M9", 132.0, 344.0],
    ["M9", 132.0, 376.0], ["M9", 132.0, 380.0], ["M9", 132.0, 384.0],
    ["M9", 132.0, 416.0], ["M9", 132.0, 420.0], ["M9", 132.0, 424.0],
    ["M9", 132.0, 456.0], ["M9", 132.0, 460.0], ["M9", 132.0, 464.0],
    ["M9", 132.0, 496.0], ["M9", 132.0, 500.0], ["M9", 132.0, 504.0],
    ["M9", 132.0, 536.0], ["M9", 132.0, 540.0], ["M9", 132.0, 544.0],
    ["M9", 172.0, 16.0], ["M9", 172.0, 20.0], ["M9", 172.0, 24.0],
    ["M9", 172.0, 56.0], ["M9", 172.0, 60.0], ["M9", 172.0, 64.0],
    ["M9", 172.0, 96.0], ["M9", 172.0, 100.0], ["M9", 172.0, 104.0],
    ["M9", 172.0, 136.0], ["M9", 172.0, 140.0], ["M9", 172.0, 144.0],
    ["M9", 172.0, 176.0], ["M9", 172.0, 180.0], ["M9", 172.0, 184.0],
    ["M9", 172.0, 216.0], ["M9", 172.0, 220.0], ["M9", 172.0, 224.0],
    ["M9", 172.0, 256.0], ["M9", 172.0, 260.0], ["M9", 172.0, 264.0],
    ["M9", 172.0, 296.0], ["M9", 172.0, 300.0], ["M9", 172.0, 304.0],
    ["M9", 172.0, 336.0], ["M9", 172.0, 340.0], ["M9", 172.0, 344.0],
    ["M9", 172.0, 376.0], ["M9", 172.0, 380.0], ["M9", 172.0, 384.0],
    ["M9", 172.0, 416.0], ["M9", 172.0, 420.0], ["M9", 172.0, 424.0],
    ["M9", 172.0, 456.0], ["M9", 172.0, 460.0], ["M9", 172.0, 464.0],
    ["M9", 172.0, 496.0], ["M9", 172.0, 500.0], ["M9", 172.0, 504.0],
    ["M9", 172.0, 536.0], ["M9", 172.0, 540.0], ["M9", 172.0, 544.0],
    ["M9", 212.0, 16.0], ["M9", 212.0, 20.0], ["M9", 212.0, 24.0],
    ["M9", 212.0, 56.0], ["M9", 212.0, 60.0], ["M9", 212.0, 64.0],
    ["M9", 212.0, 96.0], ["M9", 212.0, 100.0], ["M9", 212.0, 104.0],
    ["M9", 212.0, 136.0], ["M9", 212.0, 140.0], ["M9", 212.0, 144.0],
    ["M9", 212.0, 176.0], ["M9", 212.0, 180.0], ["M9", 212.0, 184.0],
    ["M9", 212.0, 216.0], ["M9", 212.0, 220.0], ["M9", 212.0, 224.0],
    ["M9", 212.0, 256.0], ["M9", 212.0, 260.0], ["M9", 212.0, 264.0],
    ["M9", 212.0, 296.0], ["M9", 212.0, 300.0], ["M9", 212.0, 304.0],
    ["M9", 212.0, 336.0], ["M9", 212.0, 340.0], ["M9", 212.0, 344.0],
    ["M9", 212.0, 376.0], ["M9", 212.0, 380.0], ["M9", 212.0, 384.0],
    ["M9", 212.0, 416.0], ["M9", 212.0, 420.0], ["M9", 212.0, 424.0],
    ["M9", 212.0, 456.0], ["M9", 212.0, 460.0], ["M9", 212.0, 464.0],
    ["M9", 212.0, 496.0], ["M9", 212.0, 500.0], ["M9", 212.0, 504.0],
    ["M9", 212.0, 536.0], ["M9", 212.0, 540.0], ["M9", 212.0, 544.0],
    ["M9", 252.0, 16.0], ["M9", 252.0, 20.0], ["M9", 252.0, 24.0],
    ["M9", 252.0, 56.0], ["M9", 252.0, 60.0], ["M9", 252.0, 64.0],
    ["M9", 252.0, 96.0], ["M9", 252.0, 100.0], ["M9", 252.0, 104.0],
    ["M9", 252.0, 136.0], ["M9", 252.0, 140.0], ["M9", 252.0, 144.0],
    ["M9", 252.0, 176.0], ["M9", 252.0, 180.0], ["M9", 252.0, 184.0],
    ["M9", 252.0, 216.0], ["M9", 252.0, 220.0], ["M9", 252.0, 224.0],
    ["M9", 252.0, 256.0], ["M9", 252.0, 260.0], ["M9", 252.0, 264.0],
    ["M9", 252.0, 296.0], ["M9", 252.0, 300.0], ["M9", 252.0, 304.0],
    ["M9", 252.0, 336.0], ["M9", 252.0, 340.0], ["M9", 252.0, 344.0],
    ["M9", 252.0, 376.0], ["M9", 252.0, 380.0], ["M9", 252.0, 384.0],
    ["M9", 252.0, 416.0], ["M9", 252.0, 420.0], ["M9", 252.0, 424.0],
    ["M9", 252.0, 456.0], ["M9", 252.0, 460.0], ["M9", 252.0, 464.0],
    ["M9", 252.0, 496.0], ["M9", 252.0, 500.0], ["M9", 252.0, 504.0],
    ["M9", 252.0, 536.0], ["M9", 252.0, 540.0], ["M9", 252.0, 544.0],
]
sources.VSS = [
    ["M9", 22.0, 36.0], ["M9", 22.0, 40.0], ["M9", 22.0, 44.0],
    ["M9", 22.0, 76.0], ["M9", 22.0, 80.0], ["M9", 22.0, 84.0],
    ["M9", 22.0, 116.0], ["M9", 22.0, 120.0], ["M9", 22.0, 124.0],
    ["M9", 22.0, 156.0], ["M9", 22.0, 160.0], ["M9", 22.0, 164.0],
    ["M9", 22.0, 196.0], ["M9", 22.0, 200.0], ["M9", 22.0, 204.0],
    ["M9", 22.0, 236.0], ["M9", 22.0, 240.0], ["M9", 22.0, 244.0],
    ["M9", 22.0, 276.0], ["M9", 22.0, 280.0], ["M9", 22.0, 284.0],
    ["M9", 22.0, 316.0], ["M9", 22.0, 320.0], ["M9", 22.0, 324.0],
    ["M9", 22.0, 356.0], ["M9", 22.0, 360.0], ["M9", 22.0, 364.0],
    ["M9", 22.0, 396.0], ["M9", 22.0, 400.0], ["M9", 22.0, 404.0],
    ["M9", 22.0, 436.0], ["M9", 22.0, 440.0], ["M9", 22.0, 444.0],
    ["M9", 22.0, 476.0], ["M9", 22.0, 480.0], ["M9", 22.0, 484.0],
    ["M9", 22.0, 516.0], ["M9", 22.0, 520.0], ["M9", 22.0, 524.0],
    ["M9", 22.0, 556.0], ["M9", 22.0, 560.0], ["M9", 22.0, 564.0],
    ["M9", 62.0, 36.0], ["M9", 62.0, 40.0], ["M9", 62.0, 44.0],
    ["M9", 62.0, 76.0], ["M9", 62.0, 80.0], ["M9", 62.0, 84.0],
    ["M9", 62.0, 116.0], ["M9", 62.0, 120.0], ["M9", 62.0, 124.0],
    ["M9", 62.0, 156.0], ["M9", 62.0, 160.0], ["M9", 62.0, 164.0],
    ["M9", 62.0, 196.0], ["M9", 62.0, 200.0], ["M9", 62.0, 204.0],
    ["M9", 62.0, 236.0], ["M9", 62.0, 240.0], ["M9", 62.0, 244.0],
    ["M9", 62.0, 276.0], ["M9", 62.0, 280.0], ["M9", 62.0, 284.0],
    ["M9", 62.0, 316.0], ["M9", 62.0, 320.0], ["M9", 62.0, 324.0],
    ["M9", 62.0, 356.0], ["M9", 62.0, 360.0], ["M9", 62.0, 364.0],
    ["M9", 62.0, 396.0], ["M9", 62.0, 400.0], ["M9", 62.0, 404.0],
    ["M9", 62.0, 436.0], ["M9", 62.0, 440.0], ["M9", 62.0, 444.0],
    ["M9", 62.0, 476.0], ["M9", 62.0, 480.0], ["M9", 62.0, 484.0],
    ["M9", 62.0, 516.0], ["M9", 62.0, 520.0], ["M9", 62.0, 524.0],
    ["M9", 62.0, 556.0], ["M9", 62.0, 560.0], ["M9", 62.0, 564.0],
    ["M9", 102.0, 36.0], ["M9", 102.0, 40.0], ["M9", 102.0, 44.0],
    ["M9", 102.0, 76.0], ["M9", 102.0, 80.0], ["M9", 102.0, 84.0],
    ["M9", 102.0, 116.0], ["M9", 102.0, 120.0], ["M9", 102.0, 124.0],
    ["M9", 102.0, 156.0], ["M9", 102.0, 160.0], ["M9", 102.0, 164.0],
    ["M9", 102.0, 196.0], ["M9", 102.0, 200.0], ["M9", 102.0, 204.0],
    ["M9", 102.0, 236.0], ["M9", 102.0, 240.0], ["M9", 102.0, 244.0],
    ["M9", 102.0, 276.0], ["M9", 102.0, 280.0], ["M9", 102.0, 284.0],
    ["M9", 102.0, 316.0], ["M9", 102.0, 320.0], ["M9", 102.0, 324.0],
    ["M9", 102.0, 356.0], ["M9", 102.0, 360.0], ["M9", 102.0, 364.0],
    ["M9", 102.0, 396.0], ["M9", 102.0, 400.0], ["M9", 102.0, 404.0],
    ["M9", 102.0, 436.0], ["M9", 102.0, 440.0], ["M9", 102.0, 444.0],
    ["M9", 102.0, 476.0], ["M9", 102.0, 480.0], ["M9", 102.0, 484.0],
    ["M9", 102.0, 516.0], ["M9", 102.0, 520.0], ["M9", 102.0, 524.0],
    ["M9", 102.0, 556.0], ["M9", 102.0, 560.0], ["M9", 102.0, 564.0],
    ["M9", 142.0, 36.0], ["M9", 142.0, 40.0], ["M9", 142.0, 44.0],
    ["M9", 142.0, 76.0], ["M9", 142.0, 80.0], ["M9", 142.0, 84.0],
    ["M9", 142.0, 116.0], ["M9", 142.0, 120.0], ["M9", 142.0, 124.0],
    ["M9", 142.0, 156.0], ["M9", 142.0, 160.0], ["M9", 142.0, 164.0],
    ["M9", 142.0, 196.0], ["M9", 142.0, 200.0], ["M9", 142.0, 204.0],
    ["M9", 142.0, 236.0], ["M9", 142.0, 240.0], ["M9", 142.0, 244.0],
    ["M9", 142.0, 276.0], ["M9", 142.0, 280.0], ["M9", 142.0, 284.0],
    ["M9", 142.0, 316.0], ["M9", 142.0, 320.0], ["M9", 142.0, 324.0],
    ["M9", 142.0, 356.0], ["M9", 142.0, 360.0], ["M9", 142.0, 364.0],
    ["M9", 142.0, 396.0], ["M9", 142.0, 400.0], ["M9", 142.0, 404.0],
    ["M9", 142.0, 436.0], ["M9", 142.0, 440.0], ["M9", 142.0, 444.0],
    ["M9", 142.0, 476.0], ["M9", 142.0, 480.0], ["M9", 142.0, 484.0],
    ["M9", 142.0, 516.0], ["M9", 142.0, 520.0], ["M9", 142.0, 524.0],
    ["M9", 142.0, 556.0], ["M9", 142.0, 560.0], ["M9", 142.0, 564.0],
    ["M9", 182.0, 36.0], ["M9", 182.0, 40.0], ["M9", 182.0, 44.0],
    ["M9", 182.0, 76.0], ["M9", 182.0, 80.0], ["M9", 182.0, 84.0],
    ["M9", 182.0, 116.0], ["M9", 182.0, 120.0], ["M9", 182.0, 124.0],
    ["M9", 182.0, 156.0], ["M9", 182.0, 160.0], ["M9", 182.0, 164.0],
    ["M9", 182.0, 196.0], ["M9", 182.0, 200.0], ["M9", 182.0, 204.0],
    ["M9", 182.0, 236.0], ["M9", 182.0, 240.0], ["M9", 182.0, 244.0],
    ["M9", 182.0, 276.0], ["M9", 182.0, 280.0], ["M9", 182.0, 284.0],
    ["M9", 182.0, 316.0], ["M9", 182.0, 320.0], ["M9", 182.0, 324.0],
    ["M9", 182.0, 356.0], ["M9", 182.0, 360.0], ["M9", 182.0, 364.0],
    ["M9", 182.0, 396.0], ["M9", 182.0, 400.0], ["M9", 182.0, 404.0],
    ["M9", 182.0, 436.0], ["M9", 182.0, 440.0], ["M9", 182.0, 444.0],
    ["M9", 182.0, 476.0], ["M9", 182.0, 480.0], ["M9", 182.0, 484.0],
    ["M9", 182.0, 516.0], ["M9", 182.0, 520.0], ["M9", 182.0, 524.0],
    ["M9", 182.0, 556.0], ["M9", 182.0, 560.0], ["M9", 182.0, 564.0],
    ["M9", 222.0, 36.0], ["M9", 222.0, 40.0], ["M9", 222.0, 44.0],
    ["M9", 222.0, 76.0], ["M9", 222.0, 80.0], ["M9", 222.0, 84.0],
    ["M9", 222.0, 116.0], ["M9", 222.0, 120.0], ["M9", 222.0, 124.0],
    ["M9", 222.0, 156.0], ["M9", 222.0, 160.0], ["M9", 222.0, 164.0],
    ["M9", 222.0, 196.0], ["M9", 222.0, 200.0], ["M9", 222.0, 204.0],
    ["M9", 222.0, 236.0], ["M9", 222.0, 240.0], ["M9", 222.0, 244.0],
    ["M9", 222.0, 276.0], ["M9", 222.0, 280.0], ["M9", 222.0, 284.0],
    ["M9", 222.0, 316.0], ["M9", 222.0, 320.0], ["M9", 222.0, 324.0],
    ["M9", 222.0, 356.0], ["M9", 222.0, 360.0], ["M9", 222.0, 364.0],
    ["M9", 222.0, 396.0], ["M9", 222.0, 400.0], ["M9", 222.0, 404.0],
    ["M9", 222.0, 436.0], ["M9", 222.0, 440.0], ["M9", 222.0, 444.0],
    ["M9", 222.0, 476.0], ["M9", 222.0, 480.0], ["M9", 222.0, 484.0],
    ["M9", 222.0, 516.0], ["M9", 222.0, 520.0], ["M9", 222.0, 524.0],
    ["M9", 222.0, 556.0], ["M9", 222.0, 560.0], ["M9", 222.0, 564.0],
]

[[mode]]
name = "func"
sdc = ["constraints/qrd_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qrd_top_shift.sdc"]

# The tile, hardened once; its views come from the tile's own database
[[macro]]
name = "qrd_tile"
lef = "build/qrd_top/views/qrd_tile.lef"
gds = "build/qrd_tile/final/qrd_tile.gds"
lib = { slow = "build/qrd_top/views/qrd_tile_ss.lib", typical = "build/qrd_top/views/qrd_tile_tt.lib", fast = "build/qrd_top/views/qrd_tile_ff.lib" }

# SRAMs, with our own simulation models (the kit's ship empty or OR each write into the word)
[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tests/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tests/models/fakeram7_64x256.v"]

# Scan ports in functional mode, and every data port in shift, take half the period outside.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["snap_*", "chan_*", "out_*", "s_axi_*", "irq", "scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["clk", "rst_n", "axi_rst_n", "scan_en", "test_mode"]
driver = "BUFx4_ASAP7_75t_R"

# Both resets are asserted asynchronously and leave through two-stage synchronizers on clk.
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized by two flops on clk"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched into eight chains after placement"

# Every AXI response is OKAY: an unmapped address reads 0 and ignores a write, as the interface states.
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "the register block answers every transfer with OKAY, so both response codes are constant"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the registers are word aligned, so the two byte-address bits below the word are ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]",
         "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]",
         "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]",
         "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "no register has a writable bit above bit 14, so the upper data bits and their byte strobes are never read"
