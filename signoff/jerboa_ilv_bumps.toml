# ============================================================================
# jerboa_ilv_bumps.toml : bump feed points, written by scripts/bump_sources.tcl
# ============================================================================

# Die of 303.372 x 316.170 um, from build/jerboa_ilv/2_pdn.odb
[power]
sources.VDD = [
  ["M9", 12.000, 12.000],
  ["M9", 12.000, 16.000],
  ["M9", 12.000, 20.000],
  ["M9", 12.000, 24.000],
  ["M9", 12.000, 28.000],
  ["M9", 20.000, 12.000],
  ["M9", 20.000, 16.000],
  ["M9", 20.000, 20.000],
  ["M9", 20.000, 24.000],
  ["M9", 20.000, 28.000],
  ["M9", 28.000, 12.000],
  ["M9", 28.000, 16.000],
  ["M9", 28.000, 20.000],
  ["M9", 28.000, 24.000],
  ["M9", 28.000, 28.000],
  ["M9", 52.000, 12.000],
  ["M9", 52.000, 16.000],
  ["M9", 52.000, 20.000],
  ["M9", 52.000, 24.000],
  ["M9", 52.000, 28.000],
  ["M9", 60.000, 12.000],
  ["M9", 60.000, 16.000],
  ["M9", 60.000, 20.000],
  ["M9", 60.000, 24.000],
  ["M9", 60.000, 28.000],
  ["M9", 68.000, 12.000],
  ["M9", 68.000, 16.000],
  ["M9", 68.000, 20.000],
  ["M9", 68.000, 24.000],
  ["M9", 68.000, 28.000],
  ["M9", 92.000, 12.000],
  ["M9", 92.000, 16.000],
  ["M9", 92.000, 20.000],
  ["M9", 92.000, 24.000],
  ["M9", 92.000, 28.000],
  ["M9", 100.000, 12.000],
  ["M9", 100.000, 16.000],
  ["M9", 100.000, 20.000],
  ["M9", 100.000, 24.000],
  ["M9", 100.000, 28.000],
  ["M9", 108.000, 12.000],
  ["M9", 108.000, 16.000],
  ["M9", 108.000, 20.000],
  ["M9", 108.000, 24.000],
  ["M9", 108.000, 28.000],
  ["M9", 132.000, 12.000],
  ["M9", 132.000, 16.000],
  ["M9", 132.000, 20.000],
  ["M9", 132.000, 24.000],
  ["M9", 132.000, 28.000],
  ["M9", 140.000, 12.000],
  ["M9", 140.000, 16.000],
  ["M9", 140.000, 20.000],
  ["M9", 140.000, 24.000],
  ["M9", 140.000, 28.000],
  ["M9", 148.000, 12.000],
  ["M9", 148.000, 16.000],
  ["M9", 148.000, 20.000],
  ["M9", 148.000, 24.000],
  ["M9", 148.000, 28.000],
  ["M9", 172.000, 12.000],
  ["M9", 172.000, 16.000],
  ["M9", 172.000, 20.000],
  ["M9", 172.000, 24.000],
  ["M9", 172.000, 28.000],
  ["M9", 180.000, 12.000],
  ["M9", 180.000, 16.000],
  ["M9", 180.000, 20.000],
  ["M9", 180.000, 24.000],
  ["M9", 180.000, 28.000],
  ["M9", 188.000, 12.000],
  ["M9", 188.000, 16.000],
  ["M9", 188.000, 20.000],
  ["M9", 188.000, 24.000],
  ["M9", 188.000, 28.000],
  ["M9", 212.000, 12.000],
  ["M9", 212.000, 16.000],
  ["M9", 212.000, 20.000],
  ["M9", 212.000, 24.000],
  ["M9", 212.000, 28.000],
  ["M9", 220.000, 12.000],
  ["M9", 220.000, 16.000],
  ["M9", 220.000, 20.000],
  ["M9", 220.000, 24.000],
  ["M9", 220.000, 28.000],
  ["M9", 228.000, 12.000],
  ["M9", 228.000, 16.000],
  ["M9", 228.000, 20.000],
  ["M9", 228.000, 24.000],
  ["M9", 228.000, 28.000],
  ["M9", 252.000, 12.000],
  ["M9", 252.000, 16.000],
  ["M9", 252.000, 20.000],
  ["M9", 252.000, 24.000],
  ["M9", 252.000, 28.000],
  ["M9", 260.000, 12.000],
  ["M9", 260.000, 16.000],
  ["M9", 260.000, 20.000],
  ["M9", 260.000, 24.000],
  ["M9", 260.000, 28.000],
  ["M9", 268.000, 12.000],
  ["M9", 268.000, 16.000],
  ["M9", 268.000, 20.000],
  ["M9", 268.000, 24.000],
  ["M9", 268.000, 28.000],
  ["M9", 292.000, 12.000],
  ["M9", 292.000, 16.000],
  ["M9", 292.000, 20.000],
  ["M9", 292.000, 24.000],
  ["M9", 292.000, 28.000],
  ["M9", 300.000, 12.000],
  ["M9", 300.000, 16.000],
  ["M9", 300.000, 20.000],
  ["M9", 300.000, 24.000],
  ["M9", 300.000, 28.000],
  ["M9", 12.000, 52.000],
  ["M9", 12.000, 56.000],
  ["M9", 12.000, 60.000],
  ["M9", 12.000, 64.000],
  ["M9", 12.000, 68.000],
  ["M9", 20.000, 52.000],
  ["M9", 20.000, 56.000],
  ["M9", 20.000, 60.000],
  ["M9", 20.000, 64.000],
  ["M9", 20.000, 68.000],
  ["M9", 28.000, 52.000],
  ["M9", 28.000, 56.000],
  ["M9", 28.000, 60.000],
  ["M9", 28.000, 64.000],
  ["M9", 28.000, 68.000],
  ["M9", 52.000, 52.000],
  ["M9", 52.000, 56.000],
  ["M9", 52.000, 60.000],
  ["M9", 52.000, 64.000],
  ["M9", 52.000, 68.000],
  ["M9", 60.000, 52.000],
  ["M9", 60.000, 56.000],
  ["M9", 60.000, 60.000],
  ["M9", 60.000, 64.000],
  ["M9", 60.000, 68.000],
  ["M9", 68.000, 52.000],
  ["M9", 68.000, 56.000],
  ["M9", 68.000, 60.000],
  ["M9", 68.000, 64.000],
  ["M9", 68.000, 68.000],
  ["M9", 92.000, 52.000],
  ["M9", 92.000, 56.000],
  ["M9", 92.000, 60.000],
  ["M9", 92.000, 64.000],
  ["M9", 92.000, 68.000],
  ["M9", 100.000, 52.000],
  ["M9", 100.000, 56.000],
  ["M9", 100.000, 60.000],
  ["M9", 100.000, 64.000],
  ["M9", 100.000, 68.000],
  ["M9", 108.000, 52.000],
  ["M9", 108.000, 56.000],
  ["M9", 108.000, 60.000],
  ["M9", 108.000, 64.000],
  ["M9", 108.000, 68.000],
  ["M9", 132.000, 52.000],
  ["M9", 132.000, 56.000],
  ["M9", 132.000, 60.000],
  ["M9", 132.000, 64.000],
  ["M9", 132.000, 68.000],
  ["M9", 140.000, 52.000],
  ["M9", 140.000, 56.000],
  ["M9", 140.000, 60.000],
  ["M9", 140.000, 64.000],
  ["M9", 140.000, 68.000],
  ["M9", 148.000, 52.000],
  ["M9", 148.000, 56.000],
  ["M9", 148.000, 60.000],
  ["M9", 148.000, 64.000],
  ["M9", 148.000, 68.000],
  ["M9", 172.000, 52.000],
  ["M9", 172.000, 56.000],
  ["M9", 172.000, 60.000],
  ["M9", 172.000, 64.000],
  ["M9", 172.000, 68.000],
  ["M9", 180.000, 52.000],
  ["M9", 180.000, 56.000],
  ["M9", 180.000, 60.000],
  ["M9", 180.000, 64.000],
  ["M9", 180.000, 68.000],
  ["M9", 188.000, 52.000],
  ["M9", 188.000, 56.000],
  ["M9", 188.000, 60.000],
  ["M9", 188.000, 64.000],
  ["M9", 188.000, 68.000],
  ["M9", 212.000, 52.000],
  ["M9", 212.000, 56.000],
  ["M9", 212.000, 60.000],
  ["M9", 212.000, 64.000],
  ["M9", 212.000, 68.000],
  ["M9", 220.000, 52.000],
  ["M9", 220.000, 56.000],
  ["M9", 220.000, 60.000],
  ["M9", 220.000, 64.000],
  ["M9", 220.000, 68.000],
  ["M9", 228.000, 52.000],
  ["M9", 228.000, 56.000],
  ["M9", 228.000, 60.000],
  ["M9", 228.000, 64.000],
  ["M9", 228.000, 68.000],
  ["M9", 252.000, 52.000],
  ["M9", 252.000, 56.000],
  ["M9", 252.000, 60.000],
  ["M9", 252.000, 64.000],
  ["M9", 252.000, 68.000],
  ["M9", 260.000, 52.000],
  ["M9", 260.000, 56.000],
  ["M9", 260.000, 60.000],
  ["M9", 260.000, 64.000],
  ["M9", 260.000, 68.000],
  ["M9", 268.000, 52.000],
  ["M9", 268.000, 56.000],
  ["M9", 268.000, 60.000],
  ["M9", 268.000, 64.000],
  ["M9", 268.000, 68.000],
  ["M9", 292.000, 52.000],
  ["M9", 292.000, 56.000],
  ["M9", 292.000, 60.000],
  ["M9", 292.000, 64.000],
  ["M9", 292.000, 68.000],
  ["M9", 300.000, 52.000],
  ["M9", 300.000, 56.000],
  ["M9", 300.000, 60.000],
  ["M9", 300.000, 64.000],
  ["M9", 300.000, 68.000],
  ["M9", 12.000, 92.000],
  ["M9", 12.000, 96.000],
  ["M9", 12.000, 100.000],
  ["M9", 12.000, 104.000],
  ["M9", 12.000, 108.000],
  ["M9", 20.000, 92.000],
  ["M9", 20.000, 96.000],
  ["M9", 20.000, 100.000],
  ["M9", 20.000, 104.000],
  ["M9", 20.000, 108.000],
  ["M9", 28.000, 92.000],
  ["M9", 28.000, 96.000],
  ["M9", 28.000, 100.000],
  ["M9", 28.000, 104.000],
  ["M9", 28.000, 108.000],
  ["M9", 52.000, 92.000],
  ["M9", 52.000, 96.000],
  ["M9", 52.000, 100.000],
  ["M9", 52.000, 104.000],
  ["M9", 52.000, 108.000],
  ["M9", 60.000, 92.000],
  ["M9", 60.000, 96.000],
  ["M9", 60.000, 100.000],
  ["M9", 60.000, 104.000],
  ["M9", 60.000, 108.000],
  ["M9", 68.000, 92.000],
  ["M9", 68.000, 96.000],
  ["M9", 68.000, 100.000],
  ["M9", 68.000, 104.000],
  ["M9", 68.000, 108.000],
  ["M9", 92.000, 92.000],
  ["M9", 92.000, 96.000],
  ["M9", 92.000, 100.000],
  ["M9", 92.000, 104.000],
  ["M9", 92.000, 108.000],
  ["M9", 100.000, 92.000],
  ["M9", 100.000, 96.000],
  ["M9", 100.000, 100.000],
  ["M9", 100.000, 104.000],
  ["M9", 100.000, 108.000],
  ["M9", 108.000, 92.000],
  ["M9", 108.000, 96.000],
  ["M9", 108.000, 100.000],
  ["M9", 108.000, 104.000],
  ["M9", 108.000, 108.000],
  ["M9", 132.000, 92.000],
  ["M9", 132.000, 96.000],
  ["M9", 132.000, 100.000],
  ["M9", 132.000, 104.000],
  ["M9", 132.000, 108.000],
  ["M9", 140.000, 92.000],
  ["M9", 140.000, 96.000],
  ["M9", 140.000, 100.000],
  ["M9", 140.000, 104.000],
  ["M9", 140.000, 108.000],
  ["M9", 148.000, 92.000],
  ["M9", 148.000, 96.000],
  ["M9", 148.000, 100.000],
  ["M9", 148.000, 104.000],
  ["M9", 148.000, 108.000],
  ["M9", 172.000, 92.000],
  ["M9", 172.000, 96.000],
  ["M9", 172.000, 100.000],
  ["M9", 172.000, 104.000],
  ["M9", 172.000, 108.000],
  ["M9", 180.000, 92.000],
  ["M9", 180.000, 96.000],
  ["M9", 180.000, 100.000],
  ["M9", 180.000, 104.000],
  ["M9", 180.000, 108.000],
  ["M9", 188.000, 92.000],
  ["M9", 188.000, 96.000],
  ["M9", 188.000, 100.000],
  ["M9", 188.000, 104.000],
  ["M9", 188.000, 108.000],
  ["M9", 212.000, 92.000],
  ["M9", 212.000, 96.000],
  ["M9", 212.000, 100.000],
  ["M9", 212.000, 104.000],
  ["M9", 212.000, 108.000],
  ["M9", 220.000, 92.000],
  ["M9", 220.000, 96.000],
  ["M9", 220.000, 100.000],
  ["M9", 220.000, 104.000],
  ["M9", 220.000, 108.000],
  ["M9", 228.000, 92.000],
  ["M9", 228.000, 96.000],
  ["M9", 228.000, 100.000],
  ["M9", 228.000, 104.000],
  ["M9", 228.000, 108.000],
  ["M9", 252.000, 92.000],
  ["M9", 252.000, 96.000],
  ["M9", 252.000, 100.000],
  ["M9", 252.000, 104.000],
  ["M9", 252.000, 108.000],
  ["M9", 260.000, 92.000],
  ["M9", 260.000, 96.000],
  ["M9", 260.000, 100.000],
  ["M9", 260.000, 104.000],
  ["M9", 260.000, 108.000],
  ["M9", 268.000, 92.000],
  ["M9", 268.000, 96.000],
  ["M9", 268.000, 100.000],
  ["M9", 268.000, 104.000],
  ["M9", 268.000, 108.000],
  ["M9", 292.000, 92.000],
  ["M9", 292.000, 96.000],
  ["M9", 292.000, 100.000],
  ["M9", 292.000, 104.000],
  ["M9", 292.000, 108.000],
  ["M9", 300.000, 92.000],
  ["M9", 300.000, 96.000],
  ["M9", 300.000, 100.000],
  ["M9", 300.000, 104.000],
  ["M9", 300.000, 108.000],
  ["M9", 12.000, 132.000],
  ["M9", 12.000, 136.000],
  ["M9", 12.000, 140.000],
  ["M9", 12.000, 144.000],
  ["M9", 12.000, 148.000],
  ["M9", 20.000, 132.000],
  ["M9", 20.000, 136.000],
  ["M9", 20.000, 140.000],
  ["M9", 20.000, 144.000],
  ["M9", 20.000, 148.000],
  ["M9", 28.000, 132.000],
  ["M9", 28.000, 136.000],
  ["M9", 28.000, 140.000],
  ["M9", 28.000, 144.000],
  ["M9", 28.000, 148.000],
  ["M9", 52.000, 132.000],
  ["M9", 52.000, 136.000],
  ["M9", 52.000, 140.000],
  ["M9", 52.000, 144.000],
  ["M9", 52.000, 148.000],
  ["M9", 60.000, 132.000],
  ["M9", 60.000, 136.000],
  ["M9", 60.000, 140.000],
  ["M9", 60.000, 144.000],
  ["M9", 60.000, 148.000],
  ["M9", 68.000, 132.000],
  ["M9", 68.000, 136.000],
  ["M9", 68.000, 140.000],
  ["M9", 68.000, 144.000],
  ["M9", 68.000, 148.000],
  ["M9", 92.000, 132.000],
  ["M9", 92.000, 136.000],
  ["M9", 92.000, 140.000],
  ["M9", 92.000, 144.000],
  ["M9", 92.000, 148.000],
  ["M9", 100.000, 132.000],
  ["M9", 100.000, 136.000],
  ["M9", 100.000, 140.000],
  ["M9", 100.000, 144.000],
  ["M9", 100.000, 148.000],
  ["M9", 108.000, 132.000],
  ["M9", 108.000, 136.000],
  ["M9", 108.000, 140.000],
  ["M9", 108.000, 144.000],
  ["M9", 108.000, 148.000],
  ["M9", 132.000, 132.000],
  ["M9", 132.000, 136.000],
  ["M9", 132.000, 140.000],
  ["M9", 132.000, 144.000],
  ["M9", 132.000, 148.000],
  ["M9", 140.000, 132.000],
  ["M9", 140.000, 136.000],
  ["M9", 140.000, 140.000],
  ["M9", 140.000, 144.000],
  ["M9", 140.000, 148.000],
  ["M9", 148.000, 132.000],
  ["M9", 148.000, 136.000],
  ["M9", 148.000, 140.000],
  ["M9", 148.000, 144.000],
  ["M9", 148.000, 148.000],
  ["M9", 172.000, 132.000],
  ["M9", 172.000, 136.000],
  ["M9", 172.000, 140.000],
  ["M9", 172.000, 144.000],
  ["M9", 172.000, 148.000],
  ["M9", 180.000, 132.000],
  ["M9", 180.000, 136.000],
  ["M9", 180.000, 140.000],
  ["M9", 180.000, 144.000],
  ["M9", 180.000, 148.000],
  ["M9", 188.000, 132.000],
  ["M9", 188.000, 136.000],
  ["M9", 188.000, 140.000],
  ["M9", 188.000, 144.000],
  ["M9", 188.000, 148.000],
  ["M9", 212.000, 132.000],
  ["M9", 212.000, 136.000],
  ["M9", 212.000, 140.000],
  ["M9", 212.000, 144.000],
  ["M9", 212.000, 148.000],
  ["M9", 220.000, 132.000],
  ["M9", 220.000, 136.000],
  ["M9", 220.000, 140.000],
  ["M9", 220.000, 144.000],
  ["M9", 220.000, 148.000],
  ["M9", 228.000, 132.000],
  ["M9", 228.000, 136.000],
  ["M9", 228.000, 140.000],
  ["M9", 228.000, 144.000],
  ["M9", 228.000, 148.000],
  ["M9", 252.000, 132.000],
  ["M9", 252.000, 136.000],
  ["M9", 252.000, 140.000],
  ["M9", 252.000, 144.000],
  ["M9", 252.000, 148.000],
  ["M9", 260.000, 132.000],
  ["M9", 260.000, 136.000],
  ["M9", 260.000, 140.000],
  ["M9", 260.000, 144.000],
  ["M9", 260.000, 148.000],
  ["M9", 268.000, 132.000],
  ["M9", 268.000, 136.000],
  ["M9", 268.000, 140.000],
  ["M9", 268.000, 144.000],
  ["M9", 268.000, 148.000],
  ["M9", 292.000, 132.000],
  ["M9", 292.000, 136.000],
  ["M9", 292.000, 140.000],
  ["M9", 292.000, 144.000],
  ["M9", 292.000, 148.000],
  ["M9", 300.000, 132.000],
  ["M9", 300.000, 136.000],
  ["M9", 300.000, 140.000],
  ["M9", 300.000, 144.000],
  ["M9", 300.000, 148.000],
  ["M9", 12.000, 172.000],
  ["M9", 12.000, 176.000],
  ["M9", 12.000, 180.000],
  ["M9", 12.000, 184.000],
  ["M9", 12.000, 188.000],
  ["M9", 20.000, 172.000],
  ["M9", 20.000, 176.000],
  ["M9", 20.000, 180.000],
  ["M9", 20.000, 184.000],
  ["M9", 20.000, 188.000],
  ["M9", 28.000, 172.000],
  ["M9", 28.000, 176.000],
  ["M9", 28.000, 180.000],
  ["M9", 28.000, 184.000],
  ["M9", 28.000, 188.000],
  ["M9", 52.000, 172.000],
  ["M9", 52.000, 176.000],
  ["M9", 52.000, 180.000],
  ["M9", 52.000, 184.000],
  ["M9", 52.000, 188.000],
  ["M9", 60.000, 172.000],
  ["M9", 60.000, 176.000],
  ["M9", 60.000, 180.000],
  ["M9", 60.000, 184.000],
  ["M9", 60.000, 188.000],
  ["M9", 68.000, 172.000],
  ["M9", 68.000, 176.000],
  ["M9", 68.000, 180.000],
  ["M9", 68.000, 184.000],
  ["M9", 68.000, 188.000],
  ["M9", 92.000, 172.000],
  ["M9", 92.000, 176.000],
  ["M9", 92.000, 180.000],
  ["M9", 92.000, 184.000],
  ["M9", 92.000, 188.000],
  ["M9", 100.000, 172.000],
  ["M9", 100.000, 176.000],
  ["M9", 100.000, 180.000],
  ["M9", 100.000, 184.000],
  ["M9", 100.000, 188.000],
  ["M9", 108.000, 172.000],
  ["M9", 108.000, 176.000],
  ["M9", 108.000, 180.000],
  ["M9", 108.000, 184.000],
  ["M9", 108.000, 188.000],
  ["M9", 132.000, 172.000],
  ["M9", 132.000, 176.000],
  ["M9", 132.000, 180.000],
  ["M9", 132.000, 184.000],
  ["M9", 132.000, 188.000],
  ["M9", 140.000, 172.000],
  ["M9", 140.000, 176.000],
  ["M9", 140.000, 180.000],
  ["M9", 140.000, 184.000],
  ["M9", 140.000, 188.000],
  ["M9", 148.000, 172.000],
  ["M9", 148.000, 176.000],
  ["M9", 148.000, 180.000],
  ["M9", 148.000, 184.000],
  ["M9", 148.000, 188.000],
  ["M9", 172.000, 172.000],
  ["M9", 172.000, 176.000],
  ["M9", 172.000, 180.000],
  ["M9", 172.000, 184.000],
  ["M9", 172.000, 188.000],
  ["M9", 180.000, 172.000],
  ["M9", 180.000, 176.000],
  ["M9", 180.000, 180.000],
  ["M9", 180.000, 184.000],
  ["M9", 180.000, 188.000],
  ["M9", 188.000, 172.000],
  ["M9", 188.000, 176.000],
  ["M9", 188.000, 180.000],
  ["M9", 188.000, 184.000],
  ["M9", 188.000, 188.000],
  ["M9", 212.000, 172.000],
  ["M9", 212.000, 176.000],
  ["M9", 212.000, 180.000],
  ["M9", 212.000, 184.000],
  ["M9", 212.000, 188.000],
  ["M9", 220.000, 172.000],
  ["M9", 220.000, 176.000],
  ["M9", 220.000, 180.000],
  ["M9", 220.000, 184.000],
  ["M9", 220.000, 188.000],
  ["M9", 228.000, 172.000],
  ["M9", 228.000, 176.000],
  ["M9", 228.000, 180.000],
  ["M9", 228.000, 184.000],
  ["M9", 228.000, 188.000],
  ["M9", 252.000, 172.000],
  ["M9", 252.000, 176.000],
  ["M9", 252.000, 180.000],
  ["M9", 252.000, 184.000],
  ["M9", 252.000, 188.000],
  ["M9", 260.000, 172.000],
  ["M9", 260.000, 176.000],
  ["M9", 260.000, 180.000],
  ["M9", 260.000, 184.000],
  ["M9", 260.000, 188.000],
  ["M9", 268.000, 172.000],
  ["M9", 268.000, 176.000],
  ["M9", 268.000, 180.000],
  ["M9", 268.000, 184.000],
  ["M9", 268.000, 188.000],
  ["M9", 292.000, 172.000],
  ["M9", 292.000, 176.000],
  ["M9", 292.000, 180.000],
  ["M9", 292.000, 184.000],
  ["M9", 292.000, 188.000],
  ["M9", 300.000, 172.000],
  ["M9", 300.000, 176.000],
  ["M9", 300.000, 180.000],
  ["M9", 300.000, 184.000],
  ["M9", 300.000, 188.000],
  ["M9", 12.000, 212.000],
  ["M9", 12.000, 216.000],
  ["M9", 12.000, 220.000],
  ["M9", 12.000, 224.000],
  ["M9", 12.000, 228.000],
  ["M9", 20.000, 212.000],
  ["M9", 20.000, 216.000],
  ["M9", 20.000, 220.000],
  ["M9", 20.000, 224.000],
  ["M9", 20.000, 228.000],
  ["M9", 28.000, 212.000],
  ["M9", 28.000, 216.000],
  ["M9", 28.000, 220.000],
  ["M9", 28.000, 224.000],
  ["M9", 28.000, 228.000],
  ["M9", 52.000, 212.000],
  ["M9", 52.000, 216.000],
  ["M9", 52.000, 220.000],
  ["M9", 52.000, 224.000],
  ["M9", 52.000, 228.000],
  ["M9", 60.000, 212.000],
  ["M9", 60.000, 216.000],
  ["M9", 60.000, 220.000],
  ["M9", 60.000, 224.000],
  ["M9", 60.000, 228.000],
  ["M9", 68.000, 212.000],
  ["M9", 68.000, 216.000],
  ["M9", 68.000, 220.000],
  ["M9", 68.000, 224.000],
  ["M9", 68.000, 228.000],
  ["M9", 92.000, 212.000],
  ["M9", 92.000, 216.000],
  ["M9", 92.000, 220.000],
  ["M9", 92.000, 224.000],
  ["M9", 92.000, 228.000],
  ["M9", 100.000, 212.000],
  ["M9", 100.000, 216.000],
  ["M9", 100.000, 220.000],
  ["M9", 100.000, 224.000],
  ["M9", 100.000, 228.000],
  ["M9", 108.000, 212.000],
  ["M9", 108.000, 216.000],
  ["M9", 108.000, 220.000],
  ["M9", 108.000, 224.000],
  ["M9", 108.000, 228.000],
  ["M9", 132.000, 212.000],
  ["M9", 132.000, 216.000],
  ["M9", 132.000, 220.000],
  ["M9", 132.000, 224.000],
  ["M9", 132.000, 228.000],
  ["M9", 140.000, 212.000],
  ["M9", 140.000, 216.000],
  ["M9", 140.000, 220.000],
  ["M9", 140.000, 224.000],
  ["M9", 140.000, 228.000],
  ["M9", 148.000, 212.000],
  ["M9", 148.000, 216.000],
  ["M9", 148.000, 220.000],
  ["M9", 148.000, 224.000],
  ["M9", 148.000, 228.000],
  ["M9", 172.000, 212.000],
  ["M9", 172.000, 216.000],
  ["M9", 172.000, 220.000],
  ["M9", 172.000, 224.000],
  ["M9", 172.000, 228.000],
  ["M9", 180.000, 212.000],
  ["M9", 180.000, 216.000],
  ["M9", 180.000, 220.000],
  ["M9", 180.000, 224.000],
  ["M9", 180.000, 228.000],
  ["M9", 188.000, 212.000],
  ["M9", 188.000, 216.000],
  ["M9", 188.000, 220.000],
  ["M9", 188.000, 224.000],
  ["M9", 188.000, 228.000],
  ["M9", 212.000, 212.000],
  ["M9", 212.000, 216.000],
  ["M9", 212.000, 220.000],
  ["M9", 212.000, 224.000],
  ["M9", 212.000, 228.000],
  ["M9", 220.000, 212.000],
  ["M9", 220.000, 216.000],
  ["M9", 220.000, 220.000],
  ["M9", 220.000, 224.000],
  ["M9", 220.000, 228.000],
  ["M9", 228.000, 212.000],
  ["M9", 228.000, 216.000],
  ["M9", 228.000, 220.000],
  ["M9", 228.000, 224.000],
  ["M9", 228.000, 228.000],
  ["M9", 252.000, 212.000],
  ["M9", 252.000, 216.000],
  ["M9", 252.000, 220.000],
  ["M9", 252.000, 224.000],
  ["M9", 252.000, 228.000],
  ["M9", 260.000, 212.000],
  ["M9", 260.000, 216.000],
  ["M9", 260.000, 220.000],
  ["M9", 260.000, 224.000],
  ["M9", 260.000, 228.000],
  ["M9", 268.000, 212.000],
  ["M9", 268.000, 216.000],
  ["M9", 268.000, 220.000],
  ["M9", 268.000, 224.000],
  ["M9", 268.000, 228.000],
  ["M9", 292.000, 212.000],
  ["M9", 292.000, 216.000],
  ["M9", 292.000, 220.000],
  ["M9", 292.000, 224.000],
  ["M9", 292.000, 228.000],
  ["M9", 300.000, 212.000],
  ["M9", 300.000, 216.000],
  ["M9", 300.000, 220.000],
  ["M9", 300.000, 224.000],
  ["M9", 300.000, 228.000],
  ["M9", 12.000, 252.000],
  ["M9", 12.000, 256.000],
  ["M9", 12.000, 260.000],
  ["M9", 12.000, 264.000],
  ["M9", 12.000, 268.000],
  ["M9", 20.000, 252.000],
  ["M9", 20.000, 256.000],
  ["M9", 20.000, 260.000],
  ["M9", 20.000, 264.000],
  ["M9", 20.000, 268.000],
  ["M9", 28.000, 252.000],
  ["M9", 28.000, 256.000],
  ["M9", 28.000, 260.000],
  ["M9", 28.000, 264.000],
  ["M9", 28.000, 268.000],
  ["M9", 52.000, 252.000],
  ["M9", 52.000, 256.000],
  ["M9", 52.000, 260.000],
  ["M9", 52.000, 264.000],
  ["M9", 52.000, 268.000],
  ["M9", 60.000, 252.000],
  ["M9", 60.000, 256.000],
  ["M9", 60.000, 260.000],
  ["M9", 60.000, 264.000],
  ["M9", 60.000, 268.000],
  ["M9", 68.000, 252.000],
  ["M9", 68.000, 256.000],
  ["M9", 68.000, 260.000],
  ["M9", 68.000, 264.000],
  ["M9", 68.000, 268.000],
  ["M9", 92.000, 252.000],
  ["M9", 92.000, 256.000],
  ["M9", 92.000, 260.000],
  ["M9", 92.000, 264.000],
  ["M9", 92.000, 268.000],
  ["M9", 100.000, 252.000],
  ["M9", 100.000, 256.000],
  ["M9", 100.000, 260.000],
  ["M9", 100.000, 264.000],
  ["M9", 100.000, 268.000],
  ["M9", 108.000, 252.000],
  ["M9", 108.000, 256.000],
  ["M9", 108.000, 260.000],
  ["M9", 108.000, 264.000],
  ["M9", 108.000, 268.000],
  ["M9", 132.000, 252.000],
  ["M9", 132.000, 256.000],
  ["M9", 132.000, 260.000],
  ["M9", 132.000, 264.000],
  ["M9", 132.000, 268.000],
  ["M9", 140.000, 252.000],
  ["M9", 140.000, 256.000],
  ["M9", 140.000, 260.000],
  ["M9", 140.000, 264.000],
  ["M9", 140.000, 268.000],
  ["M9", 148.000, 252.000],
  ["M9", 148.000, 256.000],
  ["M9", 148.000, 260.000],
  ["M9", 148.000, 264.000],
  ["M9", 148.000, 268.000],
  ["M9", 172.000, 252.000],
  ["M9", 172.000, 256.000],
  ["M9", 172.000, 260.000],
  ["M9", 172.000, 264.000],
  ["M9", 172.000, 268.000],
  ["M9", 180.000, 252.000],
  ["M9", 180.000, 256.000],
  ["M9", 180.000, 260.000],
  ["M9", 180.000, 264.000],
  ["M9", 180.000, 268.000],
  ["M9", 188.000, 252.000],
  ["M9", 188.000, 256.000],
  ["M9", 188.000, 260.000],
  ["M9", 188.000, 264.000],
  ["M9", 188.000, 268.000],
  ["M9", 212.000, 252.000],
  ["M9", 212.000, 256.000],
  ["M9", 212.000, 260.000],
  ["M9", 212.000, 264.000],
  ["M9", 212.000, 268.000],
  ["M9", 220.000, 252.000],
  ["M9", 220.000, 256.000],
  ["M9", 220.000, 260.000],
  ["M9", 220.000, 264.000],
  ["M9", 220.000, 268.000],
  ["M9", 228.000, 252.000],
  ["M9", 228.000, 256.000],
  ["M9", 228.000, 260.000],
  ["M9", 228.000, 264.000],
  ["M9", 228.000, 268.000],
  ["M9", 252.000, 252.000],
  ["M9", 252.000, 256.000],
  ["M9", 252.000, 260.000],
  ["M9", 252.000, 264.000],
  ["M9", 252.000, 268.000],
  ["M9", 260.000, 252.000],
  ["M9", 260.000, 256.000],
  ["M9", 260.000, 260.000],
  ["M9", 260.000, 264.000],
  ["M9", 260.000, 268.000],
  ["M9", 268.000, 252.000],
  ["M9", 268.000, 256.000],
  ["M9", 268.000, 260.000],
  ["M9", 268.000, 264.000],
  ["M9", 268.000, 268.000],
  ["M9", 292.000, 252.000],
  ["M9", 292.000, 256.000],
  ["M9", 292.000, 260.000],
  ["M9", 292.000, 264.000],
  ["M9", 292.000, 268.000],
  ["M9", 300.000, 252.000],
  ["M9", 300.000, 256.000],
  ["M9", 300.000, 260.000],
  ["M9", 300.000, 264.000],
  ["M9", 300.000, 268.000],
  ["M9", 12.000, 292.000],
  ["M9", 12.000, 296.000],
  ["M9", 12.000, 300.000],
  ["M9", 12.000, 304.000],
  ["M9", 12.000, 308.000],
  ["M9", 20.000, 292.000],
  ["M9", 20.000, 296.000],
  ["M9", 20.000, 300.000],
  ["M9", 20.000, 304.000],
  ["M9", 20.000, 308.000],
  ["M9", 28.000, 292.000],
  ["M9", 28.000, 296.000],
  ["M9", 28.000, 300.000],
  ["M9", 28.000, 304.000],
  ["M9", 28.000, 308.000],
  ["M9", 52.000, 292.000],
  ["M9", 52.000, 296.000],
  ["M9", 52.000, 300.000],
  ["M9", 52.000, 304.000],
  ["M9", 52.000, 308.000],
  ["M9", 60.000, 292.000],
  ["M9", 60.000, 296.000],
  ["M9", 60.000, 300.000],
  ["M9", 60.000, 304.000],
  ["M9", 60.000, 308.000],
  ["M9", 68.000, 292.000],
  ["M9", 68.000, 296.000],
  ["M9", 68.000, 300.000],
  ["M9", 68.000, 304.000],
  ["M9", 68.000, 308.000],
  ["M9", 92.000, 292.000],
  ["M9", 92.000, 296.000],
  ["M9", 92.000, 300.000],
  ["M9", 92.000, 304.000],
  ["M9", 92.000, 308.000],
  ["M9", 100.000, 292.000],
  ["M9", 100.000, 296.000],
  ["M9", 100.000, 300.000],
  ["M9", 100.000, 304.000],
  ["M9", 100.000, 308.000],
  ["M9", 108.000, 292.000],
  ["M9", 108.000, 296.000],
  ["M9", 108.000, 300.000],
  ["M9", 108.000, 304.000],
  ["M9", 108.000, 308.000],
  ["M9", 132.000, 292.000],
  ["M9", 132.000, 296.000],
  ["M9", 132.000, 300.000],
  ["M9", 132.000, 304.000],
  ["M9", 132.000, 308.000],
  ["M9", 140.000, 292.000],
  ["M9", 140.000, 296.000],
  ["M9", 140.000, 300.000],
  ["M9", 140.000, 304.000],
  ["M9", 140.000, 308.000],
  ["M9", 148.000, 292.000],
  ["M9", 148.000, 296.000],
  ["M9", 148.000, 300.000],
  ["M9", 148.000, 304.000],
  ["M9", 148.000, 308.000],
  ["M9", 172.000, 292.000],
  ["M9", 172.000, 296.000],
  ["M9", 172.000, 300.000],
  ["M9", 172.000, 304.000],
  ["M9", 172.000, 308.000],
  ["M9", 180.000, 292.000],
  ["M9", 180.000, 296.000],
  ["M9", 180.000, 300.000],
  ["M9", 180.000, 304.000],
  ["M9", 180.000, 308.000],
  ["M9", 188.000, 292.000],
  ["M9", 188.000, 296.000],
  ["M9", 188.000, 300.000],
  ["M9", 188.000, 304.000],
  ["M9", 188.000, 308.000],
  ["M9", 212.000, 292.000],
  ["M9", 212.000, 296.000],
  ["M9", 212.000, 300.000],
  ["M9", 212.000, 304.000],
  ["M9", 212.000, 308.000],
  ["M9", 220.000, 292.000],
  ["M9", 220.000, 296.000],
  ["M9", 220.000, 300.000],
  ["M9", 220.000, 304.000],
  ["M9", 220.000, 308.000],
  ["M9", 228.000, 292.000],
  ["M9", 228.000, 296.000],
  ["M9", 228.000, 300.000],
  ["M9", 228.000, 304.000],
  ["M9", 228.000, 308.000],
  ["M9", 252.000, 292.000],
  ["M9", 252.000, 296.000],
  ["M9", 252.000, 300.000],
  ["M9", 252.000, 304.000],
  ["M9", 252.000, 308.000],
  ["M9", 260.000, 292.000],
  ["M9", 260.000, 296.000],
  ["M9", 260.000, 300.000],
  ["M9", 260.000, 304.000],
  ["M9", 260.000, 308.000],
  ["M9", 268.000, 292.000],
  ["M9", 268.000, 296.000],
  ["M9", 268.000, 300.000],
  ["M9", 268.000, 304.000],
  ["M9", 268.000, 308.000],
  ["M9", 292.000, 292.000],
  ["M9", 292.000, 296.000],
  ["M9", 292.000, 300.000],
  ["M9", 292.000, 304.000],
  ["M9", 292.000, 308.000],
  ["M9", 300.000, 292.000],
  ["M9", 300.000, 296.000],
  ["M9", 300.000, 300.000],
  ["M9", 300.000, 304.000],
  ["M9", 300.000, 308.000],
]
sources.VSS = [
  ["M9", 32.000, 32.000],
  ["M9", 32.000, 36.000],
  ["M9", 32.000, 40.000],
  ["M9", 32.000, 44.000],
  ["M9", 32.000, 48.000],
  ["M9", 40.000, 32.000],
  ["M9", 40.000, 36.000],
  ["M9", 40.000, 40.000],
  ["M9", 40.000, 44.000],
  ["M9", 40.000, 48.000],
  ["M9", 48.000, 32.000],
  ["M9", 48.000, 36.000],
  ["M9", 48.000, 40.000],
  ["M9", 48.000, 44.000],
  ["M9", 48.000, 48.000],
  ["M9", 72.000, 32.000],
  ["M9", 72.000, 36.000],
  ["M9", 72.000, 40.000],
  ["M9", 72.000, 44.000],
  ["M9", 72.000, 48.000],
  ["M9", 80.000, 32.000],
  ["M9", 80.000, 36.000],
  ["M9", 80.000, 40.000],
  ["M9", 80.000, 44.000],
  ["M9", 80.000, 48.000],
  ["M9", 88.000, 32.000],
  ["M9", 88.000, 36.000],
  ["M9", 88.000, 40.000],
  ["M9", 88.000, 44.000],
  ["M9", 88.000, 48.000],
  ["M9", 112.000, 32.000],
  ["M9", 112.000, 36.000],
  ["M9", 112.000, 40.000],
  ["M9", 112.000, 44.000],
  ["M9", 112.000, 48.000],
  ["M9", 120.000, 32.000],
  ["M9", 120.000, 36.000],
  ["M9", 120.000, 40.000],
  ["M9", 120.000, 44.000],
  ["M9", 120.000, 48.000],
  ["M9", 128.000, 32.000],
  ["M9", 128.000, 36.000],
  ["M9", 128.000, 40.000],
  ["M9", 128.000, 44.000],
  ["M9", 128.000, 48.000],
  ["M9", 152.000, 32.000],
  ["M9", 152.000, 36.000],
  ["M9", 152.000, 40.000],
  ["M9", 152.000, 44.000],
  ["M9", 152.000, 48.000],
  ["M9", 160.000, 32.000],
  ["M9", 160.000, 36.000],
  ["M9", 160.000, 40.000],
  ["M9", 160.000, 44.000],
  ["M9", 160.000, 48.000],
  ["M9", 168.000, 32.000],
  ["M9", 168.000, 36.000],
  ["M9", 168.000, 40.000],
  ["M9", 168.000, 44.000],
  ["M9", 168.000, 48.000],
  ["M9", 192.000, 32.000],
  ["M9", 192.000, 36.000],
  ["M9", 192.000, 40.000],
  ["M9", 192.000, 44.000],
  ["M9", 192.000, 48.000],
  ["M9", 200.000, 32.000],
  ["M9", 200.000, 36.000],
  ["M9", 200.000, 40.000],
  ["M9", 200.000, 44.000],
  ["M9", 200.000, 48.000],
  ["M9", 208.000, 32.000],
  ["M9", 208.000, 36.000],
  ["M9", 208.000, 40.000],
  ["M9", 208.000, 44.000],
  ["M9", 208.000, 48.000],
  ["M9", 232.000, 32.000],
  ["M9", 232.000, 36.000],
  ["M9", 232.000, 40.000],
  ["M9", 232.000, 44.000],
  ["M9", 232.000, 48.000],
  ["M9", 240.000, 32.000],
  ["M9", 240.000, 36.000],
  ["M9", 240.000, 40.000],
  ["M9", 240.000, 44.000],
  ["M9", 240.000, 48.000],
  ["M9", 248.000, 32.000],
  ["M9", 248.000, 36.000],
  ["M9", 248.000, 40.000],
  ["M9", 248.000, 44.000],
  ["M9", 248.000, 48.000],
  ["M9", 272.000, 32.000],
  ["M9", 272.000, 36.000],
  ["M9", 272.000, 40.000],
  ["M9", 272.000, 44.000],
  ["M9", 272.000, 48.000],
  ["M9", 280.000, 32.000],
  ["M9", 280.000, 36.000],
  ["M9", 280.000, 40.000],
  ["M9", 280.000, 44.000],
  ["M9", 280.000, 48.000],
  ["M9", 288.000, 32.000],
  ["M9", 288.000, 36.000],
  ["M9", 288.000, 40.000],
  ["M9", 288.000, 44.000],
  ["M9", 288.000, 48.000],
  ["M9", 32.000, 72.000],
  ["M9", 32.000, 76.000],
  ["M9", 32.000, 80.000],
  ["M9", 32.000, 84.000],
  ["M9", 32.000, 88.000],
  ["M9", 40.000, 72.000],
  ["M9", 40.000, 76.000],
  ["M9", 40.000, 80.000],
  ["M9", 40.000, 84.000],
  ["M9", 40.000, 88.000],
  ["M9", 48.000, 72.000],
  ["M9", 48.000, 76.000],
  ["M9", 48.000, 80.000],
  ["M9", 48.000, 84.000],
  ["M9", 48.000, 88.000],
  ["M9", 72.000, 72.000],
  ["M9", 72.000, 76.000],
  ["M9", 72.000, 80.000],
  ["M9", 72.000, 84.000],
  ["M9", 72.000, 88.000],
  ["M9", 80.000, 72.000],
  ["M9", 80.000, 76.000],
  ["M9", 80.000, 80.000],
  ["M9", 80.000, 84.000],
  ["M9", 80.000, 88.000],
  ["M9", 88.000, 72.000],
  ["M9", 88.000, 76.000],
  ["M9", 88.000, 80.000],
  ["M9", 88.000, 84.000],
  ["M9", 88.000, 88.000],
  ["M9", 112.000, 72.000],
  ["M9", 112.000, 76.000],
  ["M9", 112.000, 80.000],
  ["M9", 112.000, 84.000],
  ["M9", 112.000, 88.000],
  ["M9", 120.000, 72.000],
  ["M9", 120.000, 76.000],
  ["M9", 120.000, 80.000],
  ["M9", 120.000, 84.000],
  ["M9", 120.000, 88.000],
  ["M9", 128.000, 72.000],
  ["M9", 128.000, 76.000],
  ["M9", 128.000, 80.000],
  ["M9", 128.000, 84.000],
  ["M9", 128.000, 88.000],
  ["M9", 152.000, 72.000],
  ["M9", 152.000, 76.000],
  ["M9", 152.000, 80.000],
  ["M9", 152.000, 84.000],
  ["M9", 152.000, 88.000],
  ["M9", 160.000, 72.000],
  ["M9", 160.000, 76.000],
  ["M9", 160.000, 80.000],
  ["M9", 160.000, 84.000],
  ["M9", 160.000, 88.000],
  ["M9", 168.000, 72.000],
  ["M9", 168.000, 76.000],
  ["M9", 168.000, 80.000],
  ["M9", 168.000, 84.000],
  ["M9", 168.000, 88.000],
  ["M9", 192.000, 72.000],
  ["M9", 192.000, 76.000],
  ["M9", 192.000, 80.000],
  ["M9", 192.000, 84.000],
  ["M9", 192.000, 88.000],
  ["M9", 200.000, 72.000],
  ["M9", 200.000, 76.000],
  ["M9", 200.000, 80.000],
  ["M9", 200.000, 84.000],
  ["M9", 200.000, 88.000],
  ["M9", 208.000, 72.000],
  ["M9", 208.000, 76.000],
  ["M9", 208.000, 80.000],
  ["M9", 208.000, 84.000],
  ["M9", 208.000, 88.000],
  ["M9", 232.000, 72.000],
  ["M9", 232.000, 76.000],
  ["M9", 232.000, 80.000],
  ["M9", 232.000, 84.000],
  ["M9", 232.000, 88.000],
  ["M9", 240.000, 72.000],
  ["M9", 240.000, 76.000],
  ["M9", 240.000, 80.000],
  ["M9", 240.000, 84.000],
  ["M9", 240.000, 88.000],
  ["M9", 248.000, 72.000],
  ["M9", 248.000, 76.000],
  ["M9", 248.000, 80.000],
  ["M9", 248.000, 84.000],
  ["M9", 248.000, 88.000],
  ["M9", 272.000, 72.000],
  ["M9", 272.000, 76.000],
  ["M9", 272.000, 80.000],
  ["M9", 272.000, 84.000],
  ["M9", 272.000, 88.000],
  ["M9", 280.000, 72.000],
  ["M9", 280.000, 76.000],
  ["M9", 280.000, 80.000],
  ["M9", 280.000, 84.000],
  ["M9", 280.000, 88.000],
  ["M9", 288.000, 72.000],
  ["M9", 288.000, 76.000],
  ["M9", 288.000, 80.000],
  ["M9", 288.000, 84.000],
  ["M9", 288.000, 88.000],
  ["M9", 32.000, 112.000],
  ["M9", 32.000, 116.000],
  ["M9", 32.000, 120.000],
  ["M9", 32.000, 124.000],
  ["M9", 32.000, 128.000],
  ["M9", 40.000, 112.000],
  ["M9", 40.000, 116.000],
  ["M9", 40.000, 120.000],
  ["M9", 40.000, 124.000],
  ["M9", 40.000, 128.000],
  ["M9", 48.000, 112.000],
  ["M9", 48.000, 116.000],
  ["M9", 48.000, 120.000],
  ["M9", 48.000, 124.000],
  ["M9", 48.000, 128.000],
  ["M9", 72.000, 112.000],
  ["M9", 72.000, 116.000],
  ["M9", 72.000, 120.000],
  ["M9", 72.000, 124.000],
  ["M9", 72.000, 128.000],
  ["M9", 80.000, 112.000],
  ["M9", 80.000, 116.000],
  ["M9", 80.000, 120.000],
  ["M9", 80.000, 124.000],
  ["M9", 80.000, 128.000],
  ["M9", 88.000, 112.000],
  ["M9", 88.000, 116.000],
  ["M9", 88.000, 120.000],
  ["M9", 88.000, 124.000],
  ["M9", 88.000, 128.000],
  ["M9", 112.000, 112.000],
  ["M9", 112.000, 116.000],
  ["M9", 112.000, 120.000],
  ["M9", 112.000, 124.000],
  ["M9", 112.000, 128.000],
  ["M9", 120.000, 112.000],
  ["M9", 120.000, 116.000],
  ["M9", 120.000, 120.000],
  ["M9", 120.000, 124.000],
  ["M9", 120.000, 128.000],
  ["M9", 128.000, 112.000],
  ["M9", 128.000, 116.000],
  ["M9", 128.000, 120.000],
  ["M9", 128.000, 124.000],
  ["M9", 128.000, 128.000],
  ["M9", 152.000, 112.000],
  ["M9", 152.000, 116.000],
  ["M9", 152.000, 120.000],
  ["M9", 152.000, 124.000],
  ["M9", 152.000, 128.000],
  ["M9", 160.000, 112.000],
  ["M9", 160.000, 116.000],
  ["M9", 160.000, 120.000],
  ["M9", 160.000, 124.000],
  ["M9", 160.000, 128.000],
  ["M9", 168.000, 112.000],
  ["M9", 168.000, 116.000],
  ["M9", 168.000, 120.000],
  ["M9", 168.000, 124.000],
  ["M9", 168.000, 128.000],
  ["M9", 192.000, 112.000],
  ["M9", 192.000, 116.000],
  ["M9", 192.000, 120.000],
  ["M9", 192.000, 124.000],
  ["M9", 192.000, 128.000],
  ["M9", 200.000, 112.000],
  ["M9", 200.000, 116.000],
  ["M9", 200.000, 120.000],
  ["M9", 200.000, 124.000],
  ["M9", 200.000, 128.000],
  ["M9", 208.000, 112.000],
  ["M9", 208.000, 116.000],
  ["M9", 208.000, 120.000],
  ["M9", 208.000, 124.000],
  ["M9", 208.000, 128.000],
  ["M9", 232.000, 112.000],
  ["M9", 232.000, 116.000],
  ["M9", 232.000, 120.000],
  ["M9", 232.000, 124.000],
  ["M9", 232.000, 128.000],
  ["M9", 240.000, 112.000],
  ["M9", 240.000, 116.000],
  ["M9", 240.000, 120.000],
  ["M9", 240.000, 124.000],
  ["M9", 240.000, 128.000],
  ["M9", 248.000, 112.000],
  ["M9", 248.000, 116.000],
  ["M9", 248.000, 120.000],
  ["M9", 248.000, 124.000],
  ["M9", 248.000, 128.000],
  ["M9", 272.000, 112.000],
  ["M9", 272.000, 116.000],
  ["M9", 272.000, 120.000],
  ["M9", 272.000, 124.000],
  ["M9", 272.000, 128.000],
  ["M9", 280.000, 112.000],
  ["M9", 280.000, 116.000],
  ["M9", 280.000, 120.000],
  ["M9", 280.000, 124.000],
  ["M9", 280.000, 128.000],
  ["M9", 288.000, 112.000],
  ["M9", 288.000, 116.000],
  ["M9", 288.000, 120.000],
  ["M9", 288.000, 124.000],
  ["M9", 288.000, 128.000],
  ["M9", 32.000, 152.000],
  ["M9", 32.000, 156.000],
  ["M9", 32.000, 160.000],
  ["M9", 32.000, 164.000],
  ["M9", 32.000, 168.000],
  ["M9", 40.000, 152.000],
  ["M9", 40.000, 156.000],
  ["M9", 40.000, 160.000],
  ["M9", 40.000, 164.000],
  ["M9", 40.000, 168.000],
  ["M9", 48.000, 152.000],
  ["M9", 48.000, 156.000],
  ["M9", 48.000, 160.000],
  ["M9", 48.000, 164.000],
  ["M9", 48.000, 168.000],
  ["M9", 72.000, 152.000],
  ["M9", 72.000, 156.000],
  ["M9", 72.000, 160.000],
  ["M9", 72.000, 164.000],
  ["M9", 72.000, 168.000],
  ["M9", 80.000, 152.000],
  ["M9", 80.000, 156.000],
  ["M9", 80.000, 160.000],
  ["M9", 80.000, 164.000],
  ["M9", 80.000, 168.000],
  ["M9", 88.000, 152.000],
  ["M9", 88.000, 156.000],
  ["M9", 88.000, 160.000],
  ["M9", 88.000, 164.000],
  ["M9", 88.000, 168.000],
  ["M9", 112.000, 152.000],
  ["M9", 112.000, 156.000],
  ["M9", 112.000, 160.000],
  ["M9", 112.000, 164.000],
  ["M9", 112.000, 168.000],
  ["M9", 120.000, 152.000],
  ["M9", 120.000, 156.000],
  ["M9", 120.000, 160.000],
  ["M9", 120.000, 164.000],
  ["M9", 120.000, 168.000],
  ["M9", 128.000, 152.000],
  ["M9", 128.000, 156.000],
  ["M9", 128.000, 160.000],
  ["M9", 128.000, 164.000],
  ["M9", 128.000, 168.000],
  ["M9", 152.000, 152.000],
  ["M9", 152.000, 156.000],
  ["M9", 152.000, 160.000],
  ["M9", 152.000, 164.000],
  ["M9", 152.000, 168.000],
  ["M9", 160.000, 152.000],
  ["M9", 160.000, 156.000],
  ["M9", 160.000, 160.000],
  ["M9", 160.000, 164.000],
  ["M9", 160.000, 168.000],
  ["M9", 168.000, 152.000],
  ["M9", 168.000, 156.000],
  ["M9", 168.000, 160.000],
  ["M9", 168.000, 164.000],
  ["M9", 168.000, 168.000],
  ["M9", 192.000, 152.000],
  ["M9", 192.000, 156.000],
  ["M9", 192.000, 160.000],
  ["M9", 192.000, 164.000],
  ["M9", 192.000, 168.000],
  ["M9", 200.000, 152.000],
  ["M9", 200.000, 156.000],
  ["M9", 200.000, 160.000],
  ["M9", 200.000, 164.000],
  ["M9", 200.000, 168.000],
  ["M9", 208.000, 152.000],
  ["M9", 208.000, 156.000],
  ["M9", 208.000, 160.000],
  ["M9", 208.000, 164.000],
  ["M9", 208.000, 168.000],
  ["M9", 232.000, 152.000],
  ["M9", 232.000, 156.000],
  ["M9", 232.000, 160.000],
  ["M9", 232.000, 164.000],
  ["M9", 232.000, 168.000],
  ["M9", 240.000, 152.000],
  ["M9", 240.000, 156.000],
  ["M9", 240.000, 160.000],
  ["M9", 240.000, 164.000],
  ["M9", 240.000, 168.000],
  ["M9", 248.000, 152.000],
  ["M9", 248.000, 156.000],
  ["M9", 248.000, 160.000],
  ["M9", 248.000, 164.000],
  ["M9", 248.000, 168.000],
  ["M9", 272.000, 152.000],
  ["M9", 272.000, 156.000],
  ["M9", 272.000, 160.000],
  ["M9", 272.000, 164.000],
  ["M9", 272.000, 168.000],
  ["M9", 280.000, 152.000],
  ["M9", 280.000, 156.000],
  ["M9", 280.000, 160.000],
  ["M9", 280.000, 164.000],
  ["M9", 280.000, 168.000],
  ["M9", 288.000, 152.000],
  ["M9", 288.000, 156.000],
  ["M9", 288.000, 160.000],
  ["M9", 288.000, 164.000],
  ["M9", 288.000, 168.000],
  ["M9", 32.000, 192.000],
  ["M9", 32.000, 196.000],
  ["M9", 32.000, 200.000],
  ["M9", 32.000, 204.000],
  ["M9", 32.000, 208.000],
  ["M9", 40.000, 192.000],
  ["M9", 40.000, 196.000],
  ["M9", 40.000, 200.000],
  ["M9", 40.000, 204.000],
  ["M9", 40.000, 208.000],
  ["M9", 48.000, 192.000],
  ["M9", 48.000, 196.000],
  ["M9", 48.000, 200.000],
  ["M9", 48.000, 204.000],
  ["M9", 48.000, 208.000],
  ["M9", 72.000, 192.000],
  ["M9", 72.000, 196.000],
  ["M9", 72.000, 200.000],
  ["M9", 72.000, 204.000],
  ["M9", 72.000, 208.000],
  ["M9", 80.000, 192.000],
  ["M9", 80.000, 196.000],
  ["M9", 80.000, 200.000],
  ["M9", 80.000, 204.000],
  ["M9", 80.000, 208.000],
  ["M9", 88.000, 192.000],
  ["M9", 88.000, 196.000],
  ["M9", 88.000, 200.000],
  ["M9", 88.000, 204.000],
  ["M9", 88.000, 208.000],
  ["M9", 112.000, 192.000],
  ["M9", 112.000, 196.000],
  ["M9", 112.000, 200.000],
  ["M9", 112.000, 204.000],
  ["M9", 112.000, 208.000],
  ["M9", 120.000, 192.000],
  ["M9", 120.000, 196.000],
  ["M9", 120.000, 200.000],
  ["M9", 120.000, 204.000],
  ["M9", 120.000, 208.000],
  ["M9", 128.000, 192.000],
  ["M9", 128.000, 196.000],
  ["M9", 128.000, 200.000],
  ["M9", 128.000, 204.000],
  ["M9", 128.000, 208.000],
  ["M9", 152.000, 192.000],
  ["M9", 152.000, 196.000],
  ["M9", 152.000, 200.000],
  ["M9", 152.000, 204.000],
  ["M9", 152.000, 208.000],
  ["M9", 160.000, 192.000],
  ["M9", 160.000, 196.000],
  ["M9", 160.000, 200.000],
  ["M9", 160.000, 204.000],
  ["M9", 160.000, 208.000],
  ["M9", 168.000, 192.000],
  ["M9", 168.000, 196.000],
  ["M9", 168.000, 200.000],
  ["M9", 168.000, 204.000],
  ["M9", 168.000, 208.000],
  ["M9", 192.000, 192.000],
  ["M9", 192.000, 196.000],
  ["M9", 192.000, 200.000],
  ["M9", 192.000, 204.000],
  ["M9", 192.000, 208.000],
  ["M9", 200.000, 192.000],
  ["M9", 200.000, 196.000],
  ["M9", 200.000, 200.000],
  ["M9", 200.000, 204.000],
  ["M9", 200.000, 208.000],
  ["M9", 208.000, 192.000],
  ["M9", 208.000, 196.000],
  ["M9", 208.000, 200.000],
  ["M9", 208.000, 204.000],
  ["M9", 208.000, 208.000],
  ["M9", 232.000, 192.000],
  ["M9", 232.000, 196.000],
  ["M9", 232.000, 200.000],
  ["M9", 232.000, 204.000],
  ["M9", 232.000, 208.000],
  ["M9", 240.000, 192.000],
  ["M9", 240.000, 196.000],
  ["M9", 240.000, 200.000],
  ["M9", 240.000, 204.000],
  ["M9", 240.000, 208.000],
  ["M9", 248.000, 192.000],
  ["M9", 248.000, 196.000],
  ["M9", 248.000, 200.000],
  ["M9", 248.000, 204.000],
  ["M9", 248.000, 208.000],
  ["M9", 272.000, 192.000],
  ["M9", 272.000, 196.000],
  ["M9", 272.000, 200.000],
  ["M9", 272.000, 204.000],
  ["M9", 272.000, 208.000],
  ["M9", 280.000, 192.000],
  ["M9", 280.000, 196.000],
  ["M9", 280.000, 200.000],
  ["M9", 280.000, 204.000],
  ["M9", 280.000, 208.000],
  ["M9", 288.000, 192.000],
  ["M9", 288.000, 196.000],
  ["M9", 288.000, 200.000],
  ["M9", 288.000, 204.000],
  ["M9", 288.000, 208.000],
  ["M9", 32.000, 232.000],
  ["M9", 32.000, 236.000],
  ["M9", 32.000, 240.000],
  ["M9", 32.000, 244.000],
  ["M9", 32.000, 248.000],
  ["M9", 40.000, 232.000],
  ["M9", 40.000, 236.000],
  ["M9", 40.000, 240.000],
  ["M9", 40.000, 244.000],
  ["M9", 40.000, 248.000],
  ["M9", 48.000, 232.000],
  ["M9", 48.000, 236.000],
  ["M9", 48.000, 240.000],
  ["M9", 48.000, 244.000],
  ["M9", 48.000, 248.000],
  ["M9", 72.000, 232.000],
  ["M9", 72.000, 236.000],
  ["M9", 72.000, 240.000],
  ["M9", 72.000, 244.000],
  ["M9", 72.000, 248.000],
  ["M9", 80.000, 232.000],
  ["M9", 80.000, 236.000],
  ["M9", 80.000, 240.000],
  ["M9", 80.000, 244.000],
  ["M9", 80.000, 248.000],
  ["M9", 88.000, 232.000],
  ["M9", 88.000, 236.000],
  ["M9", 88.000, 240.000],
  ["M9", 88.000, 244.000],
  ["M9", 88.000, 248.000],
  ["M9", 112.000, 232.000],
  ["M9", 112.000, 236.000],
  ["M9", 112.000, 240.000],
  ["M9", 112.000, 244.000],
  ["M9", 112.000, 248.000],
  ["M9", 120.000, 232.000],
  ["M9", 120.000, 236.000],
  ["M9", 120.000, 240.000],
  ["M9", 120.000, 244.000],
  ["M9", 120.000, 248.000],
  ["M9", 128.000, 232.000],
  ["M9", 128.000, 236.000],
  ["M9", 128.000, 240.000],
  ["M9", 128.000, 244.000],
  ["M9", 128.000, 248.000],
  ["M9", 152.000, 232.000],
  ["M9", 152.000, 236.000],
  ["M9", 152.000, 240.000],
  ["M9", 152.000, 244.000],
  ["M9", 152.000, 248.000],
  ["M9", 160.000, 232.000],
  ["M9", 160.000, 236.000],
  ["M9", 160.000, 240.000],
  ["M9", 160.000, 244.000],
  ["M9", 160.000, 248.000],
  ["M9", 168.000, 232.000],
  ["M9", 168.000, 236.000],
  ["M9", 168.000, 240.000],
  ["M9", 168.000, 244.000],
  ["M9", 168.000, 248.000],
  ["M9", 192.000, 232.000],
  ["M9", 192.000, 236.000],
  ["M9", 192.000, 240.000],
  ["M9", 192.000, 244.000],
  ["M9", 192.000, 248.000],
  ["M9", 200.000, 232.000],
  ["M9", 200.000, 236.000],
  ["M9", 200.000, 240.000],
  ["M9", 200.000, 244.000],
  ["M9", 200.000, 248.000],
  ["M9", 208.000, 232.000],
  ["M9", 208.000, 236.000],
  ["M9", 208.000, 240.000],
  ["M9", 208.000, 244.000],
  ["M9", 208.000, 248.000],
  ["M9", 232.000, 232.000],
  ["M9", 232.000, 236.000],
  ["M9", 232.000, 240.000],
  ["M9", 232.000, 244.000],
  ["M9", 232.000, 248.000],
  ["M9", 240.000, 232.000],
  ["M9", 240.000, 236.000],
  ["M9", 240.000, 240.000],
  ["M9", 240.000, 244.000],
  ["M9", 240.000, 248.000],
  ["M9", 248.000, 232.000],
  ["M9", 248.000, 236.000],
  ["M9", 248.000, 240.000],
  ["M9", 248.000, 244.000],
  ["M9", 248.000, 248.000],
  ["M9", 272.000, 232.000],
  ["M9", 272.000, 236.000],
  ["M9", 272.000, 240.000],
  ["M9", 272.000, 244.000],
  ["M9", 272.000, 248.000],
  ["M9", 280.000, 232.000],
  ["M9", 280.000, 236.000],
  ["M9", 280.000, 240.000],
  ["M9", 280.000, 244.000],
  ["M9", 280.000, 248.000],
  ["M9", 288.000, 232.000],
  ["M9", 288.000, 236.000],
  ["M9", 288.000, 240.000],
  ["M9", 288.000, 244.000],
  ["M9", 288.000, 248.000],
  ["M9", 32.000, 272.000],
  ["M9", 32.000, 276.000],
  ["M9", 32.000, 280.000],
  ["M9", 32.000, 284.000],
  ["M9", 32.000, 288.000],
  ["M9", 40.000, 272.000],
  ["M9", 40.000, 276.000],
  ["M9", 40.000, 280.000],
  ["M9", 40.000, 284.000],
  ["M9", 40.000, 288.000],
  ["M9", 48.000, 272.000],
  ["M9", 48.000, 276.000],
  ["M9", 48.000, 280.000],
  ["M9", 48.000, 284.000],
  ["M9", 48.000, 288.000],
  ["M9", 72.000, 272.000],
  ["M9", 72.000, 276.000],
  ["M9", 72.000, 280.000],
  ["M9", 72.000, 284.000],
  ["M9", 72.000, 288.000],
  ["M9", 80.000, 272.000],
  ["M9", 80.000, 276.000],
  ["M9", 80.000, 280.000],
  ["M9", 80.000, 284.000],
  ["M9", 80.000, 288.000],
  ["M9", 88.000, 272.000],
  ["M9", 88.000, 276.000],
  ["M9", 88.000, 280.000],
  ["M9", 88.000, 284.000],
  ["M9", 88.000, 288.000],
  ["M9", 112.000, 272.000],
  ["M9", 112.000, 276.000],
  ["M9", 112.000, 280.000],
  ["M9", 112.000, 284.000],
  ["M9", 112.000, 288.000],
  ["M9", 120.000, 272.000],
  ["M9", 120.000, 276.000],
  ["M9", 120.000, 280.000],
  ["M9", 120.000, 284.000],
  ["M9", 120.000, 288.000],
  ["M9", 128.000, 272.000],
  ["M9", 128.000, 276.000],
  ["M9", 128.000, 280.000],
  ["M9", 128.000, 284.000],
  ["M9", 128.000, 288.000],
  ["M9", 152.000, 272.000],
  ["M9", 152.000, 276.000],
  ["M9", 152.000, 280.000],
  ["M9", 152.000, 284.000],
  ["M9", 152.000, 288.000],
  ["M9", 160.000, 272.000],
  ["M9", 160.000, 276.000],
  ["M9", 160.000, 280.000],
  ["M9", 160.000, 284.000],
  ["M9", 160.000, 288.000],
  ["M9", 168.000, 272.000],
  ["M9", 168.000, 276.000],
  ["M9", 168.000, 280.000],
  ["M9", 168.000, 284.000],
  ["M9", 168.000, 288.000],
  ["M9", 192.000, 272.000],
  ["M9", 192.000, 276.000],
  ["M9", 192.000, 280.000],
  ["M9", 192.000, 284.000],
  ["M9", 192.000, 288.000],
  ["M9", 200.000, 272.000],
  ["M9", 200.000, 276.000],
  ["M9", 200.000, 280.000],
  ["M9", 200.000, 284.000],
  ["M9", 200.000, 288.000],
  ["M9", 208.000, 272.000],
  ["M9", 208.000, 276.000],
  ["M9", 208.000, 280.000],
  ["M9", 208.000, 284.000],
  ["M9", 208.000, 288.000],
  ["M9", 232.000, 272.000],
  ["M9", 232.000, 276.000],
  ["M9", 232.000, 280.000],
  ["M9", 232.000, 284.000],
  ["M9", 232.000, 288.000],
  ["M9", 240.000, 272.000],
  ["M9", 240.000, 276.000],
  ["M9", 240.000, 280.000],
  ["M9", 240.000, 284.000],
  ["M9", 240.000, 288.000],
  ["M9", 248.000, 272.000],
  ["M9", 248.000, 276.000],
  ["M9", 248.000, 280.000],
  ["M9", 248.000, 284.000],
  ["M9", 248.000, 288.000],
  ["M9", 272.000, 272.000],
  ["M9", 272.000, 276.000],
  ["M9", 272.000, 280.000],
  ["M9", 272.000, 284.000],
  ["M9", 272.000, 288.000],
  ["M9", 280.000, 272.000],
  ["M9", 280.000, 276.000],
  ["M9", 280.000, 280.000],
  ["M9", 280.000, 284.000],
  ["M9", 280.000, 288.000],
  ["M9", 288.000, 272.000],
  ["M9", 288.000, 276.000],
  ["M9", 288.000, 280.000],
  ["M9", 288.000, 284.000],
  ["M9", 288.000, 288.000],
]
