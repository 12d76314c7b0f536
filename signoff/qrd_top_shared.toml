# CABASA-QRD top: settings of the one layout that both speed grades sign off, and that ECO 1 starts from

# Bump array, as the power grid stage writes it (build/qrd_top/pdn/power_sources.toml, one line a
# bump here): a 16 um bump about every 40 um in x and y for each rail, over every seventh M9 strap of
# its net, and each bump stands as three feed points 4 um apart on each of the three straps of its
# rail under the pad. VSS bumps stand 20 um above the VDD bumps.
[power]
sources.VDD = [
    ["M9", 17.0, 16.0], ["M9", 17.0, 20.0], ["M9", 17.0, 24.0], ["M9", 23.0, 16.0], ["M9", 23.0, 20.0], ["M9", 23.0, 24.0], ["M9", 29.0, 16.0], ["M9", 29.0, 20.0], ["M9", 29.0, 24.0],
    ["M9", 17.0, 56.0], ["M9", 17.0, 60.0], ["M9", 17.0, 64.0], ["M9", 23.0, 56.0], ["M9", 23.0, 60.0], ["M9", 23.0, 64.0], ["M9", 29.0, 56.0], ["M9", 29.0, 60.0], ["M9", 29.0, 64.0],
    ["M9", 17.0, 96.0], ["M9", 17.0, 100.0], ["M9", 17.0, 104.0], ["M9", 23.0, 96.0], ["M9", 23.0, 100.0], ["M9", 23.0, 104.0], ["M9", 29.0, 96.0], ["M9", 29.0, 100.0], ["M9", 29.0, 104.0],
    ["M9", 17.0, 136.0], ["M9", 17.0, 140.0], ["M9", 17.0, 144.0], ["M9", 23.0, 136.0], ["M9", 23.0, 140.0], ["M9", 23.0, 144.0], ["M9", 29.0, 136.0], ["M9", 29.0, 140.0], ["M9", 29.0, 144.0],
    ["M9", 17.0, 176.0], ["M9", 17.0, 180.0], ["M9", 17.0, 184.0], ["M9", 23.0, 176.0], ["M9", 23.0, 180.0], ["M9", 23.0, 184.0], ["M9", 29.0, 176.0], ["M9", 29.0, 180.0], ["M9", 29.0, 184.0],
    ["M9", 17.0, 216.0], ["M9", 17.0, 220.0], ["M9", 17.0, 224.0], ["M9", 23.0, 216.0], ["M9", 23.0, 220.0], ["M9", 23.0, 224.0], ["M9", 29.0, 216.0], ["M9", 29.0, 220.0], ["M9", 29.0, 224.0],
    ["M9", 17.0, 256.0], ["M9", 17.0, 260.0], ["M9", 17.0, 264.0], ["M9", 23.0, 256.0], ["M9", 23.0, 260.0], ["M9", 23.0, 264.0], ["M9", 29.0, 256.0], ["M9", 29.0, 260.0], ["M9", 29.0, 264.0],
    ["M9", 17.0, 296.0], ["M9", 17.0, 300.0], ["M9", 17.0, 304.0], ["M9", 23.0, 296.0], ["M9", 23.0, 300.0], ["M9", 23.0, 304.0], ["M9", 29.0, 296.0], ["M9", 29.0, 300.0], ["M9", 29.0, 304.0],
    ["M9", 17.0, 336.0], ["M9", 17.0, 340.0], ["M9", 17.0, 344.0], ["M9", 23.0, 336.0], ["M9", 23.0, 340.0], ["M9", 23.0, 344.0], ["M9", 29.0, 336.0], ["M9", 29.0, 340.0], ["M9", 29.0, 344.0],
    ["M9", 17.0, 376.0], ["M9", 17.0, 380.0], ["M9", 17.0, 384.0], ["M9", 23.0, 376.0], ["M9", 23.0, 380.0], ["M9", 23.0, 384.0], ["M9", 29.0, 376.0], ["M9", 29.0, 380.0], ["M9", 29.0, 384.0],
    ["M9", 17.0, 416.0], ["M9", 17.0, 420.0], ["M9", 17.0, 424.0], ["M9", 23.0, 416.0], ["M9", 23.0, 420.0], ["M9", 23.0, 424.0], ["M9", 29.0, 416.0], ["M9", 29.0, 420.0], ["M9", 29.0, 424.0],
    ["M9", 17.0, 456.0], ["M9", 17.0, 460.0], ["M9", 17.0, 464.0], ["M9", 23.0, 456.0], ["M9", 23.0, 460.0], ["M9", 23.0, 464.0], ["M9", 29.0, 456.0], ["M9", 29.0, 460.0], ["M9", 29.0, 464.0],
    ["M9", 17.0, 496.0], ["M9", 17.0, 500.0], ["M9", 17.0, 504.0], ["M9", 23.0, 496.0], ["M9", 23.0, 500.0], ["M9", 23.0, 504.0], ["M9", 29.0, 496.0], ["M9", 29.0, 500.0], ["M9", 29.0, 504.0],
    ["M9", 17.0, 536.0], ["M9", 17.0, 540.0], ["M9", 17.0, 544.0], ["M9", 23.0, 536.0], ["M9", 23.0, 540.0], ["M9", 23.0, 544.0], ["M9", 29.0, 536.0], ["M9", 29.0, 540.0], ["M9", 29.0, 544.0],
    ["M9", 59.0, 16.0], ["M9", 59.0, 20.0], ["M9", 59.0, 24.0], ["M9", 65.0, 16.0], ["M9", 65.0, 20.0], ["M9", 65.0, 24.0], ["M9", 71.0, 16.0], ["M9", 71.0, 20.0], ["M9", 71.0, 24.0],
    ["M9", 59.0, 56.0], ["M9", 59.0, 60.0], ["M9", 59.0, 64.0], ["M9", 65.0, 56.0], ["M9", 65.0, 60.0], ["M9", 65.0, 64.0], ["M9", 71.0, 56.0], ["M9", 71.0, 60.0], ["M9", 71.0, 64.0],
    ["M9", 59.0, 96.0], ["M9", 59.0, 100.0], ["M9", 59.0, 104.0], ["M9", 65.0, 96.0], ["M9", 65.0, 100.0], ["M9", 65.0, 104.0], ["M9", 71.0, 96.0], ["M9", 71.0, 100.0], ["M9", 71.0, 104.0],
    ["M9", 59.0, 136.0], ["M9", 59.0, 140.0], ["M9", 59.0, 144.0], ["M9", 65.0, 136.0], ["M9", 65.0, 140.0], ["M9", 65.0, 144.0], ["M9", 71.0, 136.0], ["M9", 71.0, 140.0], ["M9", 71.0, 144.0],
    ["M9", 59.0, 176.0], ["M9", 59.0, 180.0], ["M9", 59.0, 184.0], ["M9", 65.0, 176.0], ["M9", 65.0, 180.0], ["M9", 65.0, 184.0], ["M9", 71.0, 176.0], ["M9", 71.0, 180.0], ["M9", 71.0, 184.0],
    ["M9", 59.0, 216.0], ["M9", 59.0, 220.0], ["M9", 59.0, 224.0], ["M9", 65.0, 216.0], ["M9", 65.0, 220.0], ["M9", 65.0, 224.0], ["M9", 71.0, 216.0], ["M9", 71.0, 220.0], ["M9", 71.0, 224.0],
    ["M9", 59.0, 256.0], ["M9", 59.0, 260.0], ["M9", 59.0, 264.0], ["M9", 65.0, 256.0], ["M9", 65.0, 260.0], ["M9", 65.0, 264.0], ["M9", 71.0, 256.0], ["M9", 71.0, 260.0], ["M9", 71.0, 264.0],
    ["M9", 59.0, 296.0], ["M9", 59.0, 300.0], ["M9", 59.0, 304.0], ["M9", 65.0, 296.0], ["M9", 65.0, 300.0], ["M9", 65.0, 304.0], ["M9", 71.0, 296.0], ["M9", 71.0, 300.0], ["M9", 71.0, 304.0],
    ["M9", 59.0, 336.0], ["M9", 59.0, 340.0], ["M9", 59.0, 344.0], ["M9", 65.0, 336.0], ["M9", 65.0, 340.0], ["M9", 65.0, 344.0], ["M9", 71.0, 336.0], ["M9", 71.0, 340.0], ["M9", 71.0, 344.0],
    ["M9", 59.0, 376.0], ["M9", 59.0, 380.0], ["M9", 59.0, 384.0], ["M9", 65.0, 376.0], ["M9", 65.0, 380.0], ["M9", 65.0, 384.0], ["M9", 71.0, 376.0], ["M9", 71.0, 380.0], ["M9", 71.0, 384.0],
    ["M9", 59.0, 416.0], ["M9", 59.0, 420.0], ["M9", 59.0, 424.0], ["M9", 65.0, 416.0], ["M9", 65.0, 420.0], ["M9", 65.0, 424.0], ["M9", 71.0, 416.0], ["M9", 71.0, 420.0], ["M9", 71.0, 424.0],
    ["M9", 59.0, 456.0], ["M9", 59.0, 460.0], ["M9", 59.0, 464.0], ["M9", 65.0, 456.0], ["M9", 65.0, 460.0], ["M9", 65.0, 464.0], ["M9", 71.0, 456.0], ["M9", 71.0, 460.0], ["M9", 71.0, 464.0],
    ["M9", 59.0, 496.0], ["M9", 59.0, 500.0], ["M9", 59.0, 504.0], ["M9", 65.0, 496.0], ["M9", 65.0, 500.0], ["M9", 65.0, 504.0], ["M9", 71.0, 496.0], ["M9", 71.0, 500.0], ["M9", 71.0, 504.0],
    ["M9", 59.0, 536.0], ["M9", 59.0, 540.0], ["M9", 59.0, 544.0], ["M9", 65.0, 536.0], ["M9", 65.0, 540.0], ["M9", 65.0, 544.0], ["M9", 71.0, 536.0], ["M9", 71.0, 540.0], ["M9", 71.0, 544.0],
    ["M9", 101.0, 16.0], ["M9", 101.0, 20.0], ["M9", 101.0, 24.0], ["M9", 107.0, 16.0], ["M9", 107.0, 20.0], ["M9", 107.0, 24.0], ["M9", 113.0, 16.0], ["M9", 113.0, 20.0], ["M9", 113.0, 24.0],
    ["M9", 101.0, 56.0], ["M9", 101.0, 60.0], ["M9", 101.0, 64.0], ["M9", 107.0, 56.0], ["M9", 107.0, 60.0], ["M9", 107.0, 64.0], ["M9", 113.0, 56.0], ["M9", 113.0, 60.0], ["M9", 113.0, 64.0],
    ["M9", 101.0, 96.0], ["M9", 101.0, 100.0], ["M9", 101.0, 104.0], ["M9", 107.0, 96.0], ["M9", 107.0, 100.0], ["M9", 107.0, 104.0], ["M9", 113.0, 96.0], ["M9", 113.0, 100.0], ["M9", 113.0, 104.0],
    ["M9", 101.0, 136.0], ["M9", 101.0, 140.0], ["M9", 101.0, 144.0], ["M9", 107.0, 136.0], ["M9", 107.0, 140.0], ["M9", 107.0, 144.0], ["M9", 113.0, 136.0], ["M9", 113.0, 140.0], ["M9", 113.0, 144.0],
    ["M9", 101.0, 176.0], ["M9", 101.0, 180.0], ["M9", 101.0, 184.0], ["M9", 107.0, 176.0], ["M9", 107.0, 180.0], ["M9", 107.0, 184.0], ["M9", 113.0, 176.0], ["M9", 113.0, 180.0], ["M9", 113.0, 184.0],
    ["M9", 101.0, 216.0], ["M9", 101.0, 220.0], ["M9", 101.0, 224.0], ["M9", 107.0, 216.0], ["M9", 107.0, 220.0], ["M9", 107.0, 224.0], ["M9", 113.0, 216.0], ["M9", 113.0, 220.0], ["M9", 113.0, 224.0],
    ["M9", 101.0, 256.0], ["M9", 101.0, 260.0], ["M9", 101.0, 264.0], ["M9", 107.0, 256.0], ["M9", 107.0, 260.0], ["M9", 107.0, 264.0], ["M9", 113.0, 256.0], ["M9", 113.0, 260.0], ["M9", 113.0, 264.0],
    ["M9", 101.0, 296.0], ["M9", 101.0, 300.0], ["M9", 101.0, 304.0], ["M9", 107.0, 296.0], ["M9", 107.0, 300.0], ["M9", 107.0, 304.0], ["M9", 113.0, 296.0], ["M9", 113.0, 300.0], ["M9", 113.0, 304.0],
    ["M9", 101.0, 336.0], ["M9", 101.0, 340.0], ["M9", 101.0, 344.0], ["M9", 107.0, 336.0], ["M9", 107.0, 340.0], ["M9", 107.0, 344.0], ["M9", 113.0, 336.0], ["M9", 113.0, 340.0], ["M9", 113.0, 344.0],
    ["M9", 101.0, 376.0], ["M9", 101.0, 380.0], ["M9", 101.0, 384.0], ["M9", 107.0, 376.0], ["M9", 107.0, 380.0], ["M9", 107.0, 384.0], ["M9", 113.0, 376.0], ["M9", 113.0, 380.0], ["M9", 113.0, 384.0],
    ["M9", 101.0, 416.0], ["M9", 101.0, 420.0], ["M9", 101.0, 424.0], ["M9", 107.0, 416.0], ["M9", 107.0, 420.0], ["M9", 107.0, 424.0], ["M9", 113.0, 416.0], ["M9", 113.0, 420.0], ["M9", 113.0, 424.0],
    ["M9", 101.0, 456.0], ["M9", 101.0, 460.0], ["M9", 101.0, 464.0], ["M9", 107.0, 456.0], ["M9", 107.0, 460.0], ["M9", 107.0, 464.0], ["M9", 113.0, 456.0], ["M9", 113.0, 460.0], ["M9", 113.0, 464.0],
    ["M9", 101.0, 496.0], ["M9", 101.0, 500.0], ["M9", 101.0, 504.0], ["M9", 107.0, 496.0], ["M9", 107.0, 500.0], ["M9", 107.0, 504.0], ["M9", 113.0, 496.0], ["M9", 113.0, 500.0], ["M9", 113.0, 504.0],
    ["M9", 101.0, 536.0], ["M9", 101.0, 540.0], ["M9", 101.0, 544.0], ["M9", 107.0, 536.0], ["M9", 107.0, 540.0], ["M9", 107.0, 544.0], ["M9", 113.0, 536.0], ["M9", 113.0, 540.0], ["M9", 113.0, 544.0],
    ["M9", 143.0, 16.0], ["M9", 143.0, 20.0], ["M9", 143.0, 24.0], ["M9", 149.0, 16.0], ["M9", 149.0, 20.0], ["M9", 149.0, 24.0], ["M9", 155.0, 16.0], ["M9", 155.0, 20.0], ["M9", 155.0, 24.0],
    ["M9", 143.0, 56.0], ["M9", 143.0, 60.0], ["M9", 143.0, 64.0], ["M9", 149.0, 56.0], ["M9", 149.0, 60.0], ["M9", 149.0, 64.0], ["M9", 155.0, 56.0], ["M9", 155.0, 60.0], ["M9", 155.0, 64.0],
    ["M9", 143.0, 96.0], ["M9", 143.0, 100.0], ["M9", 143.0, 104.0], ["M9", 149.0, 96.0], ["M9", 149.0, 100.0], ["M9", 149.0, 104.0], ["M9", 155.0, 96.0], ["M9", 155.0, 100.0], ["M9", 155.0, 104.0],
    ["M9", 143.0, 136.0], ["M9", 143.0, 140.0], ["M9", 143.0, 144.0], ["M9", 149.0, 136.0], ["M9", 149.0, 140.0], ["M9", 149.0, 144.0], ["M9", 155.0, 136.0], ["M9", 155.0, 140.0], ["M9", 155.0, 144.0],
    ["M9", 143.0, 176.0], ["M9", 143.0, 180.0], ["M9", 143.0, 184.0], ["M9", 149.0, 176.0], ["M9", 149.0, 180.0], ["M9", 149.0, 184.0], ["M9", 155.0, 176.0], ["M9", 155.0, 180.0], ["M9", 155.0, 184.0],
    ["M9", 143.0, 216.0], ["M9", 143.0, 220.0], ["M9", 143.0, 224.0], ["M9", 149.0, 216.0], ["M9", 149.0, 220.0], ["M9", 149.0, 224.0], ["M9", 155.0, 216.0], ["M9", 155.0, 220.0], ["M9", 155.0, 224.0],
    ["M9", 143.0, 256.0], ["M9", 143.0, 260.0], ["M9", 143.0, 264.0], ["M9", 149.0, 256.0], ["M9", 149.0, 260.0], ["M9", 149.0, 264.0], ["M9", 155.0, 256.0], ["M9", 155.0, 260.0], ["M9", 155.0, 264.0],
    ["M9", 143.0, 296.0], ["M9", 143.0, 300.0], ["M9", 143.0, 304.0], ["M9", 149.0, 296.0], ["M9", 149.0, 300.0], ["M9", 149.0, 304.0], ["M9", 155.0, 296.0], ["M9", 155.0, 300.0], ["M9", 155.0, 304.0],
    ["M9", 143.0, 336.0], ["M9", 143.0, 340.0], ["M9", 143.0, 344.0], ["M9", 149.0, 336.0], ["M9", 149.0, 340.0], ["M9", 149.0, 344.0], ["M9", 155.0, 336.0], ["M9", 155.0, 340.0], ["M9", 155.0, 344.0],
    ["M9", 143.0, 376.0], ["M9", 143.0, 380.0], ["M9", 143.0, 384.0], ["M9", 149.0, 376.0], ["M9", 149.0, 380.0], ["M9", 149.0, 384.0], ["M9", 155.0, 376.0], ["M9", 155.0, 380.0], ["M9", 155.0, 384.0],
    ["M9", 143.0, 416.0], ["M9", 143.0, 420.0], ["M9", 143.0, 424.0], ["M9", 149.0, 416.0], ["M9", 149.0, 420.0], ["M9", 149.0, 424.0], ["M9", 155.0, 416.0], ["M9", 155.0, 420.0], ["M9", 155.0, 424.0],
    ["M9", 143.0, 456.0], ["M9", 143.0, 460.0], ["M9", 143.0, 464.0], ["M9", 149.0, 456.0], ["M9", 149.0, 460.0], ["M9", 149.0, 464.0], ["M9", 155.0, 456.0], ["M9", 155.0, 460.0], ["M9", 155.0, 464.0],
    ["M9", 143.0, 496.0], ["M9", 143.0, 500.0], ["M9", 143.0, 504.0], ["M9", 149.0, 496.0], ["M9", 149.0, 500.0], ["M9", 149.0, 504.0], ["M9", 155.0, 496.0], ["M9", 155.0, 500.0], ["M9", 155.0, 504.0],
    ["M9", 143.0, 536.0], ["M9", 143.0, 540.0], ["M9", 143.0, 544.0], ["M9", 149.0, 536.0], ["M9", 149.0, 540.0], ["M9", 149.0, 544.0], ["M9", 155.0, 536.0], ["M9", 155.0, 540.0], ["M9", 155.0, 544.0],
    ["M9", 185.0, 16.0], ["M9", 185.0, 20.0], ["M9", 185.0, 24.0], ["M9", 191.0, 16.0], ["M9", 191.0, 20.0], ["M9", 191.0, 24.0], ["M9", 197.0, 16.0], ["M9", 197.0, 20.0], ["M9", 197.0, 24.0],
    ["M9", 185.0, 56.0], ["M9", 185.0, 60.0], ["M9", 185.0, 64.0], ["M9", 191.0, 56.0], ["M9", 191.0, 60.0], ["M9", 191.0, 64.0], ["M9", 197.0, 56.0], ["M9", 197.0, 60.0], ["M9", 197.0, 64.0],
    ["M9", 185.0, 96.0], ["M9", 185.0, 100.0], ["M9", 185.0, 104.0], ["M9", 191.0, 96.0], ["M9", 191.0, 100.0], ["M9", 191.0, 104.0], ["M9", 197.0, 96.0], ["M9", 197.0, 100.0], ["M9", 197.0, 104.0],
    ["M9", 185.0, 136.0], ["M9", 185.0, 140.0], ["M9", 185.0, 144.0], ["M9", 191.0, 136.0], ["M9", 191.0, 140.0], ["M9", 191.0, 144.0], ["M9", 197.0, 136.0], ["M9", 197.0, 140.0], ["M9", 197.0, 144.0],
    ["M9", 185.0, 176.0], ["M9", 185.0, 180.0], ["M9", 185.0, 184.0], ["M9", 191.0, 176.0], ["M9", 191.0, 180.0], ["M9", 191.0, 184.0], ["M9", 197.0, 176.0], ["M9", 197.0, 180.0], ["M9", 197.0, 184.0],
    ["M9", 185.0, 216.0], ["M9", 185.0, 220.0], ["M9", 185.0, 224.0], ["M9", 191.0, 216.0], ["M9", 191.0, 220.0], ["M9", 191.0, 224.0], ["M9", 197.0, 216.0], ["M9", 197.0, 220.0], ["M9", 197.0, 224.0],
    ["M9", 185.0, 256.0], ["M9", 185.0, 260.0], ["M9", 185.0, 264.0], ["M9", 191.0, 256.0], ["M9", 191.0, 260.0], ["M9", 191.0, 264.0], ["M9", 197.0, 256.0], ["M9", 197.0, 260.0], ["M9", 197.0, 264.0],
    ["M9", 185.0, 296.0], ["M9", 185.0, 300.0], ["M9", 185.0, 304.0], ["M9", 191.0, 296.0], ["M9", 191.0, 300.0], ["M9", 191.0, 304.0], ["M9", 197.0, 296.0], ["M9", 197.0, 300.0], ["M9", 197.0, 304.0],
    ["M9", 185.0, 336.0], ["M9", 185.0, 340.0], ["M9", 185.0, 344.0], ["M9", 191.0, 336.0], ["M9", 191.0, 340.0], ["M9", 191.0, 344.0], ["M9", 197.0, 336.0], ["M9", 197.0, 340.0], ["M9", 197.0, 344.0],
    ["M9", 185.0, 376.0], ["M9", 185.0, 380.0], ["M9", 185.0, 384.0], ["M9", 191.0, 376.0], ["M9", 191.0, 380.0], ["M9", 191.0, 384.0], ["M9", 197.0, 376.0], ["M9", 197.0, 380.0], ["M9", 197.0, 384.0],
    ["M9", 185.0, 416.0], ["M9", 185.0, 420.0], ["M9", 185.0, 424.0], ["M9", 191.0, 416.0], ["M9", 191.0, 420.0], ["M9", 191.0, 424.0], ["M9", 197.0, 416.0], ["M9", 197.0, 420.0], ["M9", 197.0, 424.0],
    ["M9", 185.0, 456.0], ["M9", 185.0, 460.0], ["M9", 185.0, 464.0], ["M9", 191.0, 456.0], ["M9", 191.0, 460.0], ["M9", 191.0, 464.0], ["M9", 197.0, 456.0], ["M9", 197.0, 460.0], ["M9", 197.0, 464.0],
    ["M9", 185.0, 496.0], ["M9", 185.0, 500.0], ["M9", 185.0, 504.0], ["M9", 191.0, 496.0], ["M9", 191.0, 500.0], ["M9", 191.0, 504.0], ["M9", 197.0, 496.0], ["M9", 197.0, 500.0], ["M9", 197.0, 504.0],
    ["M9", 185.0, 536.0], ["M9", 185.0, 540.0], ["M9", 185.0, 544.0], ["M9", 191.0, 536.0], ["M9", 191.0, 540.0], ["M9", 191.0, 544.0], ["M9", 197.0, 536.0], ["M9", 197.0, 540.0], ["M9", 197.0, 544.0],
    ["M9", 227.0, 16.0], ["M9", 227.0, 20.0], ["M9", 227.0, 24.0], ["M9", 233.0, 16.0], ["M9", 233.0, 20.0], ["M9", 233.0, 24.0], ["M9", 239.0, 16.0], ["M9", 239.0, 20.0], ["M9", 239.0, 24.0],
    ["M9", 227.0, 56.0], ["M9", 227.0, 60.0], ["M9", 227.0, 64.0], ["M9", 233.0, 56.0], ["M9", 233.0, 60.0], ["M9", 233.0, 64.0], ["M9", 239.0, 56.0], ["M9", 239.0, 60.0], ["M9", 239.0, 64.0],
    ["M9", 227.0, 96.0], ["M9", 227.0, 100.0], ["M9", 227.0, 104.0], ["M9", 233.0, 96.0], ["M9", 233.0, 100.0], ["M9", 233.0, 104.0], ["M9", 239.0, 96.0], ["M9", 239.0, 100.0], ["M9", 239.0, 104.0],
    ["M9", 227.0, 136.0], ["M9", 227.0, 140.0], ["M9", 227.0, 144.0], ["M9", 233.0, 136.0], ["M9", 233.0, 140.0], ["M9", 233.0, 144.0], ["M9", 239.0, 136.0], ["M9", 239.0, 140.0], ["M9", 239.0, 144.0],
    ["M9", 227.0, 176.0], ["M9", 227.0, 180.0], ["M9", 227.0, 184.0], ["M9", 233.0, 176.0], ["M9", 233.0, 180.0], ["M9", 233.0, 184.0], ["M9", 239.0, 176.0], ["M9", 239.0, 180.0], ["M9", 239.0, 184.0],
    ["M9", 227.0, 216.0], ["M9", 227.0, 220.0], ["M9", 227.0, 224.0], ["M9", 233.0, 216.0], ["M9", 233.0, 220.0], ["M9", 233.0, 224.0], ["M9", 239.0, 216.0], ["M9", 239.0, 220.0], ["M9", 239.0, 224.0],
    ["M9", 227.0, 256.0], ["M9", 227.0, 260.0], ["M9", 227.0, 264.0], ["M9", 233.0, 256.0], ["M9", 233.0, 260.0], ["M9", 233.0, 264.0], ["M9", 239.0, 256.0], ["M9", 239.0, 260.0], ["M9", 239.0, 264.0],
    ["M9", 227.0, 296.0], ["M9", 227.0, 300.0], ["M9", 227.0, 304.0], ["M9", 233.0, 296.0], ["M9", 233.0, 300.0], ["M9", 233.0, 304.0], ["M9", 239.0, 296.0], ["M9", 239.0, 300.0], ["M9", 239.0, 304.0],
    ["M9", 227.0, 336.0], ["M9", 227.0, 340.0], ["M9", 227.0, 344.0], ["M9", 233.0, 336.0], ["M9", 233.0, 340.0], ["M9", 233.0, 344.0], ["M9", 239.0, 336.0], ["M9", 239.0, 340.0], ["M9", 239.0, 344.0],
    ["M9", 227.0, 376.0], ["M9", 227.0, 380.0], ["M9", 227.0, 384.0], ["M9", 233.0, 376.0], ["M9", 233.0, 380.0], ["M9", 233.0, 384.0], ["M9", 239.0, 376.0], ["M9", 239.0, 380.0], ["M9", 239.0, 384.0],
    ["M9", 227.0, 416.0], ["M9", 227.0, 420.0], ["M9", 227.0, 424.0], ["M9", 233.0, 416.0], ["M9", 233.0, 420.0], ["M9", 233.0, 424.0], ["M9", 239.0, 416.0], ["M9", 239.0, 420.0], ["M9", 239.0, 424.0],
    ["M9", 227.0, 456.0], ["M9", 227.0, 460.0], ["M9", 227.0, 464.0], ["M9", 233.0, 456.0], ["M9", 233.0, 460.0], ["M9", 233.0, 464.0], ["M9", 239.0, 456.0], ["M9", 239.0, 460.0], ["M9", 239.0, 464.0],
    ["M9", 227.0, 496.0], ["M9", 227.0, 500.0], ["M9", 227.0, 504.0], ["M9", 233.0, 496.0], ["M9", 233.0, 500.0], ["M9", 233.0, 504.0], ["M9", 239.0, 496.0], ["M9", 239.0, 500.0], ["M9", 239.0, 504.0],
    ["M9", 227.0, 536.0], ["M9", 227.0, 540.0], ["M9", 227.0, 544.0], ["M9", 233.0, 536.0], ["M9", 233.0, 540.0], ["M9", 233.0, 544.0], ["M9", 239.0, 536.0], ["M9", 239.0, 540.0], ["M9", 239.0, 544.0],
]
sources.VSS = [
    ["M9", 14.0, 36.0], ["M9", 14.0, 40.0], ["M9", 14.0, 44.0], ["M9", 20.0, 36.0], ["M9", 20.0, 40.0], ["M9", 20.0, 44.0], ["M9", 26.0, 36.0], ["M9", 26.0, 40.0], ["M9", 26.0, 44.0],
    ["M9", 14.0, 76.0], ["M9", 14.0, 80.0], ["M9", 14.0, 84.0], ["M9", 20.0, 76.0], ["M9", 20.0, 80.0], ["M9", 20.0, 84.0], ["M9", 26.0, 76.0], ["M9", 26.0, 80.0], ["M9", 26.0, 84.0],
    ["M9", 14.0, 116.0], ["M9", 14.0, 120.0], ["M9", 14.0, 124.0], ["M9", 20.0, 116.0], ["M9", 20.0, 120.0], ["M9", 20.0, 124.0], ["M9", 26.0, 116.0], ["M9", 26.0, 120.0], ["M9", 26.0, 124.0],
    ["M9", 14.0, 156.0], ["M9", 14.0, 160.0], ["M9", 14.0, 164.0], ["M9", 20.0, 156.0], ["M9", 20.0, 160.0], ["M9", 20.0, 164.0], ["M9", 26.0, 156.0], ["M9", 26.0, 160.0], ["M9", 26.0, 164.0],
    ["M9", 14.0, 196.0], ["M9", 14.0, 200.0], ["M9", 14.0, 204.0], ["M9", 20.0, 196.0], ["M9", 20.0, 200.0], ["M9", 20.0, 204.0], ["M9", 26.0, 196.0], ["M9", 26.0, 200.0], ["M9", 26.0, 204.0],
    ["M9", 14.0, 236.0], ["M9", 14.0, 240.0], ["M9", 14.0, 244.0], ["M9", 20.0, 236.0], ["M9", 20.0, 240.0], ["M9", 20.0, 244.0], ["M9", 26.0, 236.0], ["M9", 26.0, 240.0], ["M9", 26.0, 244.0],
    ["M9", 14.0, 276.0], ["M9", 14.0, 280.0], ["M9", 14.0, 284.0], ["M9", 20.0, 276.0], ["M9", 20.0, 280.0], ["M9", 20.0, 284.0], ["M9", 26.0, 276.0], ["M9", 26.0, 280.0], ["M9", 26.0, 284.0],
    ["M9", 14.0, 316.0], ["M9", 14.0, 320.0], ["M9", 14.0, 324.0], ["M9", 20.0, 316.0], ["M9", 20.0, 320.0], ["M9", 20.0, 324.0], ["M9", 26.0, 316.0], ["M9", 26.0, 320.0], ["M9", 26.0, 324.0],
    ["M9", 14.0, 356.0], ["M9", 14.0, 360.0], ["M9", 14.0, 364.0], ["M9", 20.0, 356.0], ["M9", 20.0, 360.0], ["M9", 20.0, 364.0], ["M9", 26.0, 356.0], ["M9", 26.0, 360.0], ["M9", 26.0, 364.0],
    ["M9", 14.0, 396.0], ["M9", 14.0, 400.0], ["M9", 14.0, 404.0], ["M9", 20.0, 396.0], ["M9", 20.0, 400.0], ["M9", 20.0, 404.0], ["M9", 26.0, 396.0], ["M9", 26.0, 400.0], ["M9", 26.0, 404.0],
    ["M9", 14.0, 436.0], ["M9", 14.0, 440.0], ["M9", 14.0, 444.0], ["M9", 20.0, 436.0], ["M9", 20.0, 440.0], ["M9", 20.0, 444.0], ["M9", 26.0, 436.0], ["M9", 26.0, 440.0], ["M9", 26.0, 444.0],
    ["M9", 14.0, 476.0], ["M9", 14.0, 480.0], ["M9", 14.0, 484.0], ["M9", 20.0, 476.0], ["M9", 20.0, 480.0], ["M9", 20.0, 484.0], ["M9", 26.0, 476.0], ["M9", 26.0, 480.0], ["M9", 26.0, 484.0],
    ["M9", 14.0, 516.0], ["M9", 14.0, 520.0], ["M9", 14.0, 524.0], ["M9", 20.0, 516.0], ["M9", 20.0, 520.0], ["M9", 20.0, 524.0], ["M9", 26.0, 516.0], ["M9", 26.0, 520.0], ["M9", 26.0, 524.0],
    ["M9", 14.0, 556.0], ["M9", 14.0, 560.0], ["M9", 14.0, 564.0], ["M9", 20.0, 556.0], ["M9", 20.0, 560.0], ["M9", 20.0, 564.0], ["M9", 26.0, 556.0], ["M9", 26.0, 560.0], ["M9", 26.0, 564.0],
    ["M9", 56.0, 36.0], ["M9", 56.0, 40.0], ["M9", 56.0, 44.0], ["M9", 62.0, 36.0], ["M9", 62.0, 40.0], ["M9", 62.0, 44.0], ["M9", 68.0, 36.0], ["M9", 68.0, 40.0], ["M9", 68.0, 44.0],
    ["M9", 56.0, 76.0], ["M9", 56.0, 80.0], ["M9", 56.0, 84.0], ["M9", 62.0, 76.0], ["M9", 62.0, 80.0], ["M9", 62.0, 84.0], ["M9", 68.0, 76.0], ["M9", 68.0, 80.0], ["M9", 68.0, 84.0],
    ["M9", 56.0, 116.0], ["M9", 56.0, 120.0], ["M9", 56.0, 124.0], ["M9", 62.0, 116.0], ["M9", 62.0, 120.0], ["M9", 62.0, 124.0], ["M9", 68.0, 116.0], ["M9", 68.0, 120.0], ["M9", 68.0, 124.0],
    ["M9", 56.0, 156.0], ["M9", 56.0, 160.0], ["M9", 56.0, 164.0], ["M9", 62.0, 156.0], ["M9", 62.0, 160.0], ["M9", 62.0, 164.0], ["M9", 68.0, 156.0], ["M9", 68.0, 160.0], ["M9", 68.0, 164.0],
    ["M9", 56.0, 196.0], ["M9", 56.0, 200.0], ["M9", 56.0, 204.0], ["M9", 62.0, 196.0], ["M9", 62.0, 200.0], ["M9", 62.0, 204.0], ["M9", 68.0, 196.0], ["M9", 68.0, 200.0], ["M9", 68.0, 204.0],
    ["M9", 56.0, 236.0], ["M9", 56.0, 240.0], ["M9", 56.0, 244.0], ["M9", 62.0, 236.0], ["M9", 62.0, 240.0], ["M9", 62.0, 244.0], ["M9", 68.0, 236.0], ["M9", 68.0, 240.0], ["M9", 68.0, 244.0],
    ["M9", 56.0, 276.0], ["M9", 56.0, 280.0], ["M9", 56.0, 284.0], ["M9", 62.0, 276.0], ["M9", 62.0, 280.0], ["M9", 62.0, 284.0], ["M9", 68.0, 276.0], ["M9", 68.0, 280.0], ["M9", 68.0, 284.0],
    ["M9", 56.0, 316.0], ["M9", 56.0, 320.0], ["M9", 56.0, 324.0], ["M9", 62.0, 316.0], ["M9", 62.0, 320.0], ["M9", 62.0, 324.0], ["M9", 68.0, 316.0], ["M9", 68.0, 320.0], ["M9", 68.0, 324.0],
    ["M9", 56.0, 356.0], ["M9", 56.0, 360.0], ["M9", 56.0, 364.0], ["M9", 62.0, 356.0], ["M9", 62.0, 360.0], ["M9", 62.0, 364.0], ["M9", 68.0, 356.0], ["M9", 68.0, 360.0], ["M9", 68.0, 364.0],
    ["M9", 56.0, 396.0], ["M9", 56.0, 400.0], ["M9", 56.0, 404.0], ["M9", 62.0, 396.0], ["M9", 62.0, 400.0], ["M9", 62.0, 404.0], ["M9", 68.0, 396.0], ["M9", 68.0, 400.0], ["M9", 68.0, 404.0],
    ["M9", 56.0, 436.0], ["M9", 56.0, 440.0], ["M9", 56.0, 444.0], ["M9", 62.0, 436.0], ["M9", 62.0, 440.0], ["M9", 62.0, 444.0], ["M9", 68.0, 436.0], ["M9", 68.0, 440.0], ["M9", 68.0, 444.0],
    ["M9", 56.0, 476.0], ["M9", 56.0, 480.0], ["M9", 56.0, 484.0], ["M9", 62.0, 476.0], ["M9", 62.0, 480.0], ["M9", 62.0, 484.0], ["M9", 68.0, 476.0], ["M9", 68.0, 480.0], ["M9", 68.0, 484.0],
    ["M9", 56.0, 516.0], ["M9", 56.0, 520.0], ["M9", 56.0, 524.0], ["M9", 62.0, 516.0], ["M9", 62.0, 520.0], ["M9", 62.0, 524.0], ["M9", 68.0, 516.0], ["M9", 68.0, 520.0], ["M9", 68.0, 524.0],
    ["M9", 56.0, 556.0], ["M9", 56.0, 560.0], ["M9", 56.0, 564.0], ["M9", 62.0, 556.0], ["M9", 62.0, 560.0], ["M9", 62.0, 564.0], ["M9", 68.0, 556.0], ["M9", 68.0, 560.0], ["M9", 68.0, 564.0],
    ["M9", 98.0, 36.0], ["M9", 98.0, 40.0], ["M9", 98.0, 44.0], ["M9", 104.0, 36.0], ["M9", 104.0, 40.0], ["M9", 104.0, 44.0], ["M9", 110.0, 36.0], ["M9", 110.0, 40.0], ["M9", 110.0, 44.0],
    ["M9", 98.0, 76.0], ["M9", 98.0, 80.0], ["M9", 98.0, 84.0], ["M9", 104.0, 76.0], ["M9", 104.0, 80.0], ["M9", 104.0, 84.0], ["M9", 110.0, 76.0], ["M9", 110.0, 80.0], ["M9", 110.0, 84.0],
    ["M9", 98.0, 116.0], ["M9", 98.0, 120.0], ["M9", 98.0, 124.0], ["M9", 104.0, 116.0], ["M9", 104.0, 120.0], ["M9", 104.0, 124.0], ["M9", 110.0, 116.0], ["M9", 110.0, 120.0], ["M9", 110.0, 124.0],
    ["M9", 98.0, 156.0], ["M9", 98.0, 160.0], ["M9", 98.0, 164.0], ["M9", 104.0, 156.0], ["M9", 104.0, 160.0], ["M9", 104.0, 164.0], ["M9", 110.0, 156.0], ["M9", 110.0, 160.0], ["M9", 110.0, 164.0],
    ["M9", 98.0, 196.0], ["M9", 98.0, 200.0], ["M9", 98.0, 204.0], ["M9", 104.0, 196.0], ["M9", 104.0, 200.0], ["M9", 104.0, 204.0], ["M9", 110.0, 196.0], ["M9", 110.0, 200.0], ["M9", 110.0, 204.0],
    ["M9", 98.0, 236.0], ["M9", 98.0, 240.0], ["M9", 98.0, 244.0], ["M9", 104.0, 236.0], ["M9", 104.0, 240.0], ["M9", 104.0, 244.0], ["M9", 110.0, 236.0], ["M9", 110.0, 240.0], ["M9", 110.0, 244.0],
    ["M9", 98.0, 276.0], ["M9", 98.0, 280.0], ["M9", 98.0, 284.0], ["M9", 104.0, 276.0], ["M9", 104.0, 280.0], ["M9", 104.0, 284.0], ["M9", 110.0, 276.0], ["M9", 110.0, 280.0], ["M9", 110.0, 284.0],
    ["M9", 98.0, 316.0], ["M9", 98.0, 320.0], ["M9", 98.0, 324.0], ["M9", 104.0, 316.0], ["M9", 104.0, 320.0], ["M9", 104.0, 324.0], ["M9", 110.0, 316.0], ["M9", 110.0, 320.0], ["M9", 110.0, 324.0],
    ["M9", 98.0, 356.0], ["M9", 98.0, 360.0], ["M9", 98.0, 364.0], ["M9", 104.0, 356.0], ["M9", 104.0, 360.0], ["M9", 104.0, 364.0], ["M9", 110.0, 356.0], ["M9", 110.0, 360.0], ["M9", 110.0, 364.0],
    ["M9", 98.0, 396.0], ["M9", 98.0, 400.0], ["M9", 98.0, 404.0], ["M9", 104.0, 396.0], ["M9", 104.0, 400.0], ["M9", 104.0, 404.0], ["M9", 110.0, 396.0], ["M9", 110.0, 400.0], ["M9", 110.0, 404.0],
    ["M9", 98.0, 436.0], ["M9", 98.0, 440.0], ["M9", 98.0, 444.0], ["M9", 104.0, 436.0], ["M9", 104.0, 440.0], ["M9", 104.0, 444.0], ["M9", 110.0, 436.0], ["M9", 110.0, 440.0], ["M9", 110.0, 444.0],
    ["M9", 98.0, 476.0], ["M9", 98.0, 480.0], ["M9", 98.0, 484.0], ["M9", 104.0, 476.0], ["M9", 104.0, 480.0], ["M9", 104.0, 484.0], ["M9", 110.0, 476.0], ["M9", 110.0, 480.0], ["M9", 110.0, 484.0],
    ["M9", 98.0, 516.0], ["M9", 98.0, 520.0], ["M9", 98.0, 524.0], ["M9", 104.0, 516.0], ["M9", 104.0, 520.0], ["M9", 104.0, 524.0], ["M9", 110.0, 516.0], ["M9", 110.0, 520.0], ["M9", 110.0, 524.0],
    ["M9", 98.0, 556.0], ["M9", 98.0, 560.0], ["M9", 98.0, 564.0], ["M9", 104.0, 556.0], ["M9", 104.0, 560.0], ["M9", 104.0, 564.0], ["M9", 110.0, 556.0], ["M9", 110.0, 560.0], ["M9", 110.0, 564.0],
    ["M9", 140.0, 36.0], ["M9", 140.0, 40.0], ["M9", 140.0, 44.0], ["M9", 146.0, 36.0], ["M9", 146.0, 40.0], ["M9", 146.0, 44.0], ["M9", 152.0, 36.0], ["M9", 152.0, 40.0], ["M9", 152.0, 44.0],
    ["M9", 140.0, 76.0], ["M9", 140.0, 80.0], ["M9", 140.0, 84.0], ["M9", 146.0, 76.0], ["M9", 146.0, 80.0], ["M9", 146.0, 84.0], ["M9", 152.0, 76.0], ["M9", 152.0, 80.0], ["M9", 152.0, 84.0],
    ["M9", 140.0, 116.0], ["M9", 140.0, 120.0], ["M9", 140.0, 124.0], ["M9", 146.0, 116.0], ["M9", 146.0, 120.0], ["M9", 146.0, 124.0], ["M9", 152.0, 116.0], ["M9", 152.0, 120.0], ["M9", 152.0, 124.0],
    ["M9", 140.0, 156.0], ["M9", 140.0, 160.0], ["M9", 140.0, 164.0], ["M9", 146.0, 156.0], ["M9", 146.0, 160.0], ["M9", 146.0, 164.0], ["M9", 152.0, 156.0], ["M9", 152.0, 160.0], ["M9", 152.0, 164.0],
    ["M9", 140.0, 196.0], ["M9", 140.0, 200.0], ["M9", 140.0, 204.0], ["M9", 146.0, 196.0], ["M9", 146.0, 200.0], ["M9", 146.0, 204.0], ["M9", 152.0, 196.0], ["M9", 152.0, 200.0], ["M9", 152.0, 204.0],
    ["M9", 140.0, 236.0], ["M9", 140.0, 240.0], ["M9", 140.0, 244.0], ["M9", 146.0, 236.0], ["M9", 146.0, 240.0], ["M9", 146.0, 244.0], ["M9", 152.0, 236.0], ["M9", 152.0, 240.0], ["M9", 152.0, 244.0],
    ["M9", 140.0, 276.0], ["M9", 140.0, 280.0], ["M9", 140.0, 284.0], ["M9", 146.0, 276.0], ["M9", 146.0, 280.0], ["M9", 146.0, 284.0], ["M9", 152.0, 276.0], ["M9", 152.0, 280.0], ["M9", 152.0, 284.0],
    ["M9", 140.0, 316.0], ["M9", 140.0, 320.0], ["M9", 140.0, 324.0], ["M9", 146.0, 316.0], ["M9", 146.0, 320.0], ["M9", 146.0, 324.0], ["M9", 152.0, 316.0], ["M9", 152.0, 320.0], ["M9", 152.0, 324.0],
    ["M9", 140.0, 356.0], ["M9", 140.0, 360.0], ["M9", 140.0, 364.0], ["M9", 146.0, 356.0], ["M9", 146.0, 360.0], ["M9", 146.0, 364.0], ["M9", 152.0, 356.0], ["M9", 152.0, 360.0], ["M9", 152.0, 364.0],
    ["M9", 140.0, 396.0], ["M9", 140.0, 400.0], ["M9", 140.0, 404.0], ["M9", 146.0, 396.0], ["M9", 146.0, 400.0], ["M9", 146.0, 404.0], ["M9", 152.0, 396.0], ["M9", 152.0, 400.0], ["M9", 152.0, 404.0],
    ["M9", 140.0, 436.0], ["M9", 140.0, 440.0], ["M9", 140.0, 444.0], ["M9", 146.0, 436.0], ["M9", 146.0, 440.0], ["M9", 146.0, 444.0], ["M9", 152.0, 436.0], ["M9", 152.0, 440.0], ["M9", 152.0, 444.0],
    ["M9", 140.0, 476.0], ["M9", 140.0, 480.0], ["M9", 140.0, 484.0], ["M9", 146.0, 476.0], ["M9", 146.0, 480.0], ["M9", 146.0, 484.0], ["M9", 152.0, 476.0], ["M9", 152.0, 480.0], ["M9", 152.0, 484.0],
    ["M9", 140.0, 516.0], ["M9", 140.0, 520.0], ["M9", 140.0, 524.0], ["M9", 146.0, 516.0], ["M9", 146.0, 520.0], ["M9", 146.0, 524.0], ["M9", 152.0, 516.0], ["M9", 152.0, 520.0], ["M9", 152.0, 524.0],
    ["M9", 140.0, 556.0], ["M9", 140.0, 560.0], ["M9", 140.0, 564.0], ["M9", 146.0, 556.0], ["M9", 146.0, 560.0], ["M9", 146.0, 564.0], ["M9", 152.0, 556.0], ["M9", 152.0, 560.0], ["M9", 152.0, 564.0],
    ["M9", 182.0, 36.0], ["M9", 182.0, 40.0], ["M9", 182.0, 44.0], ["M9", 188.0, 36.0], ["M9", 188.0, 40.0], ["M9", 188.0, 44.0], ["M9", 194.0, 36.0], ["M9", 194.0, 40.0], ["M9", 194.0, 44.0],
    ["M9", 182.0, 76.0], ["M9", 182.0, 80.0], ["M9", 182.0, 84.0], ["M9", 188.0, 76.0], ["M9", 188.0, 80.0], ["M9", 188.0, 84.0], ["M9", 194.0, 76.0], ["M9", 194.0, 80.0], ["M9", 194.0, 84.0],
    ["M9", 182.0, 116.0], ["M9", 182.0, 120.0], ["M9", 182.0, 124.0], ["M9", 188.0, 116.0], ["M9", 188.0, 120.0], ["M9", 188.0, 124.0], ["M9", 194.0, 116.0], ["M9", 194.0, 120.0], ["M9", 194.0, 124.0],
    ["M9", 182.0, 156.0], ["M9", 182.0, 160.0], ["M9", 182.0, 164.0], ["M9", 188.0, 156.0], ["M9", 188.0, 160.0], ["M9", 188.0, 164.0], ["M9", 194.0, 156.0], ["M9", 194.0, 160.0], ["M9", 194.0, 164.0],
    ["M9", 182.0, 196.0], ["M9", 182.0, 200.0], ["M9", 182.0, 204.0], ["M9", 188.0, 196.0], ["M9", 188.0, 200.0], ["M9", 188.0, 204.0], ["M9", 194.0, 196.0], ["M9", 194.0, 200.0], ["M9", 194.0, 204.0],
    ["M9", 182.0, 236.0], ["M9", 182.0, 240.0], ["M9", 182.0, 244.0], ["M9", 188.0, 236.0], ["M9", 188.0, 240.0], ["M9", 188.0, 244.0], ["M9", 194.0, 236.0], ["M9", 194.0, 240.0], ["M9", 194.0, 244.0],
    ["M9", 182.0, 276.0], ["M9", 182.0, 280.0], ["M9", 182.0, 284.0], ["M9", 188.0, 276.0], ["M9", 188.0, 280.0], ["M9", 188.0, 284.0], ["M9", 194.0, 276.0], ["M9", 194.0, 280.0], ["M9", 194.0, 284.0],
    ["M9", 182.0, 316.0], ["M9", 182.0, 320.0], ["M9", 182.0, 324.0], ["M9", 188.0, 316.0], ["M9", 188.0, 320.0], ["M9", 188.0, 324.0], ["M9", 194.0, 316.0], ["M9", 194.0, 320.0], ["M9", 194.0, 324.0],
    ["M9", 182.0, 356.0], ["M9", 182.0, 360.0], ["M9", 182.0, 364.0], ["M9", 188.0, 356.0], ["M9", 188.0, 360.0], ["M9", 188.0, 364.0], ["M9", 194.0, 356.0], ["M9", 194.0, 360.0], ["M9", 194.0, 364.0],
    ["M9", 182.0, 396.0], ["M9", 182.0, 400.0], ["M9", 182.0, 404.0], ["M9", 188.0, 396.0], ["M9", 188.0, 400.0], ["M9", 188.0, 404.0], ["M9", 194.0, 396.0], ["M9", 194.0, 400.0], ["M9", 194.0, 404.0],
    ["M9", 182.0, 436.0], ["M9", 182.0, 440.0], ["M9", 182.0, 444.0], ["M9", 188.0, 436.0], ["M9", 188.0, 440.0], ["M9", 188.0, 444.0], ["M9", 194.0, 436.0], ["M9", 194.0, 440.0], ["M9", 194.0, 444.0],
    ["M9", 182.0, 476.0], ["M9", 182.0, 480.0], ["M9", 182.0, 484.0], ["M9", 188.0, 476.0], ["M9", 188.0, 480.0], ["M9", 188.0, 484.0], ["M9", 194.0, 476.0], ["M9", 194.0, 480.0], ["M9", 194.0, 484.0],
    ["M9", 182.0, 516.0], ["M9", 182.0, 520.0], ["M9", 182.0, 524.0], ["M9", 188.0, 516.0], ["M9", 188.0, 520.0], ["M9", 188.0, 524.0], ["M9", 194.0, 516.0], ["M9", 194.0, 520.0], ["M9", 194.0, 524.0],
    ["M9", 182.0, 556.0], ["M9", 182.0, 560.0], ["M9", 182.0, 564.0], ["M9", 188.0, 556.0], ["M9", 188.0, 560.0], ["M9", 188.0, 564.0], ["M9", 194.0, 556.0], ["M9", 194.0, 560.0], ["M9", 194.0, 564.0],
    ["M9", 224.0, 36.0], ["M9", 224.0, 40.0], ["M9", 224.0, 44.0], ["M9", 230.0, 36.0], ["M9", 230.0, 40.0], ["M9", 230.0, 44.0], ["M9", 236.0, 36.0], ["M9", 236.0, 40.0], ["M9", 236.0, 44.0],
    ["M9", 224.0, 76.0], ["M9", 224.0, 80.0], ["M9", 224.0, 84.0], ["M9", 230.0, 76.0], ["M9", 230.0, 80.0], ["M9", 230.0, 84.0], ["M9", 236.0, 76.0], ["M9", 236.0, 80.0], ["M9", 236.0, 84.0],
    ["M9", 224.0, 116.0], ["M9", 224.0, 120.0], ["M9", 224.0, 124.0], ["M9", 230.0, 116.0], ["M9", 230.0, 120.0], ["M9", 230.0, 124.0], ["M9", 236.0, 116.0], ["M9", 236.0, 120.0], ["M9", 236.0, 124.0],
    ["M9", 224.0, 156.0], ["M9", 224.0, 160.0], ["M9", 224.0, 164.0], ["M9", 230.0, 156.0], ["M9", 230.0, 160.0], ["M9", 230.0, 164.0], ["M9", 236.0, 156.0], ["M9", 236.0, 160.0], ["M9", 236.0, 164.0],
    ["M9", 224.0, 196.0], ["M9", 224.0, 200.0], ["M9", 224.0, 204.0], ["M9", 230.0, 196.0], ["M9", 230.0, 200.0], ["M9", 230.0, 204.0], ["M9", 236.0, 196.0], ["M9", 236.0, 200.0], ["M9", 236.0, 204.0],
    ["M9", 224.0, 236.0], ["M9", 224.0, 240.0], ["M9", 224.0, 244.0], ["M9", 230.0, 236.0], ["M9", 230.0, 240.0], ["M9", 230.0, 244.0], ["M9", 236.0, 236.0], ["M9", 236.0, 240.0], ["M9", 236.0, 244.0],
    ["M9", 224.0, 276.0], ["M9", 224.0, 280.0], ["M9", 224.0, 284.0], ["M9", 230.0, 276.0], ["M9", 230.0, 280.0], ["M9", 230.0, 284.0], ["M9", 236.0, 276.0], ["M9", 236.0, 280.0], ["M9", 236.0, 284.0],
    ["M9", 224.0, 316.0], ["M9", 224.0, 320.0], ["M9", 224.0, 324.0], ["M9", 230.0, 316.0], ["M9", 230.0, 320.0], ["M9", 230.0, 324.0], ["M9", 236.0, 316.0], ["M9", 236.0, 320.0], ["M9", 236.0, 324.0],
    ["M9", 224.0, 356.0], ["M9", 224.0, 360.0], ["M9", 224.0, 364.0], ["M9", 230.0, 356.0], ["M9", 230.0, 360.0], ["M9", 230.0, 364.0], ["M9", 236.0, 356.0], ["M9", 236.0, 360.0], ["M9", 236.0, 364.0],
    ["M9", 224.0, 396.0], ["M9", 224.0, 400.0], ["M9", 224.0, 404.0], ["M9", 230.0, 396.0], ["M9", 230.0, 400.0], ["M9", 230.0, 404.0], ["M9", 236.0, 396.0], ["M9", 236.0, 400.0], ["M9", 236.0, 404.0],
    ["M9", 224.0, 436.0], ["M9", 224.0, 440.0], ["M9", 224.0, 444.0], ["M9", 230.0, 436.0], ["M9", 230.0, 440.0], ["M9", 230.0, 444.0], ["M9", 236.0, 436.0], ["M9", 236.0, 440.0], ["M9", 236.0, 444.0],
    ["M9", 224.0, 476.0], ["M9", 224.0, 480.0], ["M9", 224.0, 484.0], ["M9", 230.0, 476.0], ["M9", 230.0, 480.0], ["M9", 230.0, 484.0], ["M9", 236.0, 476.0], ["M9", 236.0, 480.0], ["M9", 236.0, 484.0],
    ["M9", 224.0, 516.0], ["M9", 224.0, 520.0], ["M9", 224.0, 524.0], ["M9", 230.0, 516.0], ["M9", 230.0, 520.0], ["M9", 230.0, 524.0], ["M9", 236.0, 516.0], ["M9", 236.0, 520.0], ["M9", 236.0, 524.0],
    ["M9", 224.0, 556.0], ["M9", 224.0, 560.0], ["M9", 224.0, 564.0], ["M9", 230.0, 556.0], ["M9", 230.0, 560.0], ["M9", 230.0, 564.0], ["M9", 236.0, 556.0], ["M9", 236.0, 560.0], ["M9", 236.0, 564.0],
]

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
