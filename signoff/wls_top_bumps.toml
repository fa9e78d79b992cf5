# Bump feed points for the IR check, written by flow/scripts/top_grid.tcl (make top-grid);
# copy build/wls_top/bumps.toml here after a change of the die or the bump array.
[power]
sources.VDD = [
  ["M9", 6.656, 5.890],
  ["M9", 6.656, 8.890],
  ["M9", 6.656, 11.890],
  ["M9", 6.656, 14.890],
  ["M9", 6.656, 17.890],
  ["M9", 12.656, 5.890],
  ["M9", 12.656, 8.890],
  ["M9", 12.656, 11.890],
  ["M9", 12.656, 14.890],
  ["M9", 12.656, 17.890],
  ["M9", 18.656, 5.890],
  ["M9", 18.656, 8.890],
  ["M9", 18.656, 11.890],
  ["M9", 18.656, 14.890],
  ["M9", 18.656, 17.890],
  ["M9", 6.656, 55.890],
  ["M9", 6.656, 58.890],
  ["M9", 6.656, 61.890],
  ["M9", 6.656, 64.890],
  ["M9", 6.656, 67.890],
  ["M9", 12.656, 55.890],
  ["M9", 12.656, 58.890],
  ["M9", 12.656, 61.890],
  ["M9", 12.656, 64.890],
  ["M9", 12.656, 67.890],
  ["M9", 18.656, 55.890],
  ["M9", 18.656, 58.890],
  ["M9", 18.656, 61.890],
  ["M9", 18.656, 64.890],
  ["M9", 18.656, 67.890],
  ["M9", 6.656, 105.890],
  ["M9", 6.656, 108.890],
  ["M9", 6.656, 111.890],
  ["M9", 6.656, 114.890],
  ["M9", 6.656, 117.890],
  ["M9", 12.656, 105.890],
  ["M9", 12.656, 108.890],
  ["M9", 12.656, 111.890],
  ["M9", 12.656, 114.890],
  ["M9", 12.656, 117.890],
  ["M9", 18.656, 105.890],
  ["M9", 18.656, 108.890],
  ["M9", 18.656, 111.890],
  ["M9", 18.656, 114.890],
  ["M9", 18.656, 117.890],
  ["M9", 6.656, 155.890],
  ["M9", 6.656, 158.890],
  ["M9", 6.656, 161.890],
  ["M9", 6.656, 164.890],
  ["M9", 6.656, 167.890],
  ["M9", 12.656, 155.890],
  ["M9", 12.656, 158.890],
  ["M9", 12.656, 161.890],
  ["M9", 12.656, 164.890],
  ["M9", 12.656, 167.890],
  ["M9", 18.656, 155.890],
  ["M9", 18.656, 158.890],
  ["M9", 18.656, 161.890],
  ["M9", 18.656, 164.890],
  ["M9", 18.656, 167.890],
  ["M9", 6.656, 205.890],
  ["M9", 6.656, 208.890],
  ["M9", 6.656, 211.890],
  ["M9", 6.656, 214.890],
  ["M9", 6.656, 217.890],
  ["M9", 12.656, 205.890],
  ["M9", 12.656, 208.890],
  ["M9", 12.656, 211.890],
  ["M9", 12.656, 214.890],
  ["M9", 12.656, 217.890],
  ["M9", 18.656, 205.890],
  ["M9", 18.656, 208.890],
  ["M9", 18.656, 211.890],
  ["M9", 18.656, 214.890],
  ["M9", 18.656, 217.890],
  ["M9", 6.656, 255.890],
  ["M9", 6.656, 258.890],
  ["M9", 6.656, 261.890],
  ["M9", 6.656, 264.890],
  ["M9", 6.656, 267.890],
  ["M9", 12.656, 255.890],
  ["M9", 12.656, 258.890],
  ["M9", 12.656, 261.890],
  ["M9", 12.656, 264.890],
  ["M9", 12.656, 267.890],
  ["M9", 18.656, 255.890],
  ["M9", 18.656, 258.890],
  ["M9", 18.656, 261.890],
  ["M9", 18.656, 264.890],
  ["M9", 18.656, 267.890],
  ["M9", 56.656, 5.890],
  ["M9", 56.656, 8.890],
  ["M9", 56.656, 11.890],
  ["M9", 56.656, 14.890],
  ["M9", 56.656, 17.890],
  ["M9", 62.656, 5.890],
  ["M9", 62.656, 8.890],
  ["M9", 62.656, 11.890],
  ["M9", 62.656, 14.890],
  ["M9", 62.656, 17.890],
  ["M9", 68.656, 5.890],
  ["M9", 68.656, 8.890],
  ["M9", 68.656, 11.890],
  ["M9", 68.656, 14.890],
  ["M9", 68.656, 17.890],
  ["M9", 56.656, 55.890],
  ["M9", 56.656, 58.890],
  ["M9", 56.656, 61.890],
  ["M9", 56.656, 64.890],
  ["M9", 56.656, 67.890],
  ["M9", 62.656, 55.890],
  ["M9", 62.656, 58.890],
  ["M9", 62.656, 61.890],
  ["M9", 62.656, 64.890],
  ["M9", 62.656, 67.890],
  ["M9", 68.656, 55.890],
  ["M9", 68.656, 58.890],
  ["M9", 68.656, 61.890],
  ["M9", 68.656, 64.890],
  ["M9", 68.656, 67.890],
  ["M9", 56.656, 105.890],
  ["M9", 56.656, 108.890],
  ["M9", 56.656, 111.890],
  ["M9", 56.656, 114.890],
  ["M9", 56.656, 117.890],
  ["M9", 62.656, 105.890],
  ["M9", 62.656, 108.890],
  ["M9", 62.656, 111.890],
  ["M9", 62.656, 114.890],
  ["M9", 62.656, 117.890],
  ["M9", 68.656, 105.890],
  ["M9", 68.656, 108.890],
  ["M9", 68.656, 111.890],
  ["M9", 68.656, 114.890],
  ["M9", 68.656, 117.890],
  ["M9", 56.656, 155.890],
  ["M9", 56.656, 158.890],
  ["M9", 56.656, 161.890],
  ["M9", 56.656, 164.890],
  ["M9", 56.656, 167.890],
  ["M9", 62.656, 155.890],
  ["M9", 62.656, 158.890],
  ["M9", 62.656, 161.890],
  ["M9", 62.656, 164.890],
  ["M9", 62.656, 167.890],
  ["M9", 68.656, 155.890],
  ["M9", 68.656, 158.890],
  ["M9", 68.656, 161.890],
  ["M9", 68.656, 164.890],
  ["M9", 68.656, 167.890],
  ["M9", 56.656, 205.890],
  ["M9", 56.656, 208.890],
  ["M9", 56.656, 211.890],
  ["M9", 56.656, 214.890],
  ["M9", 56.656, 217.890],
  ["M9", 62.656, 205.890],
  ["M9", 62.656, 208.890],
  ["M9", 62.656, 211.890],
  ["M9", 62.656, 214.890],
  ["M9", 62.656, 217.890],
  ["M9", 68.656, 205.890],
  ["M9", 68.656, 208.890],
  ["M9", 68.656, 211.890],
  ["M9", 68.656, 214.890],
  ["M9", 68.656, 217.890],
  ["M9", 56.656, 255.890],
  ["M9", 56.656, 258.890],
  ["M9", 56.656, 261.890],
  ["M9", 56.656, 264.890],
  ["M9", 56.656, 267.890],
  ["M9", 62.656, 255.890],
  ["M9", 62.656, 258.890],
  ["M9", 62.656, 261.890],
  ["M9", 62.656, 264.890],
  ["M9", 62.656, 267.890],
  ["M9", 68.656, 255.890],
  ["M9", 68.656, 258.890],
  ["M9", 68.656, 261.890],
  ["M9", 68.656, 264.890],
  ["M9", 68.656, 267.890],
  ["M9", 106.656, 5.890],
  ["M9", 106.656, 8.890],
  ["M9", 106.656, 11.890],
  ["M9", 106.656, 14.890],
  ["M9", 106.656, 17.890],
  ["M9", 112.656, 5.890],
  ["M9", 112.656, 8.890],
  ["M9", 112.656, 11.890],
  ["M9", 112.656, 14.890],
  ["M9", 112.656, 17.890],
  ["M9", 118.656, 5.890],
  ["M9", 118.656, 8.890],
  ["M9", 118.656, 11.890],
  ["M9", 118.656, 14.890],
  ["M9", 118.656, 17.890],
  ["M9", 106.656, 55.890],
  ["M9", 106.656, 58.890],
  ["M9", 106.656, 61.890],
  ["M9", 106.656, 64.890],
  ["M9", 106.656, 67.890],
  ["M9", 112.656, 55.890],
  ["M9", 112.656, 58.890],
  ["M9", 112.656, 61.890],
  ["M9", 112.656, 64.890],
  ["M9", 112.656, 67.890],
  ["M9", 118.656, 55.890],
  ["M9", 118.656, 58.890],
  ["M9", 118.656, 61.890],
  ["M9", 118.656, 64.890],
  ["M9", 118.656, 67.890],
  ["M9", 106.656, 105.890],
  ["M9", 106.656, 108.890],
  ["M9", 106.656, 111.890],
  ["M9", 106.656, 114.890],
  ["M9", 106.656, 117.890],
  ["M9", 112.656, 105.890],
  ["M9", 112.656, 108.890],
  ["M9", 112.656, 111.890],
  ["M9", 112.656, 114.890],
  ["M9", 112.656, 117.890],
  ["M9", 118.656, 105.890],
  ["M9", 118.656, 108.890],
  ["M9", 118.656, 111.890],
  ["M9", 118.656, 114.890],
  ["M9", 118.656, 117.890],
  ["M9", 106.656, 155.890],
  ["M9", 106.656, 158.890],
  ["M9", 106.656, 161.890],
  ["M9", 106.656, 164.890],
  ["M9", 106.656, 167.890],
  ["M9", 112.656, 155.890],
  ["M9", 112.656, 158.890],
  ["M9", 112.656, 161.890],
  ["M9", 112.656, 164.890],
  ["M9", 112.656, 167.890],
  ["M9", 118.656, 155.890],
  ["M9", 118.656, 158.890],
  ["M9", 118.656, 161.890],
  ["M9", 118.656, 164.890],
  ["M9", 118.656, 167.890],
  ["M9", 106.656, 205.890],
  ["M9", 106.656, 208.890],
  ["M9", 106.656, 211.890],
  ["M9", 106.656, 214.890],
  ["M9", 106.656, 217.890],
  ["M9", 112.656, 205.890],
  ["M9", 112.656, 208.890],
  ["M9", 112.656, 211.890],
  ["M9", 112.656, 214.890],
  ["M9", 112.656, 217.890],
  ["M9", 118.656, 205.890],
  ["M9", 118.656, 208.890],
  ["M9", 118.656, 211.890],
  ["M9", 118.656, 214.890],
  ["M9", 118.656, 217.890],
  ["M9", 106.656, 255.890],
  ["M9", 106.656, 258.890],
  ["M9", 106.656, 261.890],
  ["M9", 106.656, 264.890],
  ["M9", 106.656, 267.890],
  ["M9", 112.656, 255.890],
  ["M9", 112.656, 258.890],
  ["M9", 112.656, 261.890],
  ["M9", 112.656, 264.890],
  ["M9", 112.656, 267.890],
  ["M9", 118.656, 255.890],
  ["M9", 118.656, 258.890],
  ["M9", 118.656, 261.890],
  ["M9", 118.656, 264.890],
  ["M9", 118.656, 267.890],
  ["M9", 156.656, 5.890],
  ["M9", 156.656, 8.890],
  ["M9", 156.656, 11.890],
  ["M9", 156.656, 14.890],
  ["M9", 156.656, 17.890],
  ["M9", 162.656, 5.890],
  ["M9", 162.656, 8.890],
  ["M9", 162.656, 11.890],
  ["M9", 162.656, 14.890],
  ["M9", 162.656, 17.890],
  ["M9", 168.656, 5.890],
  ["M9", 168.656, 8.890],
  ["M9", 168.656, 11.890],
  ["M9", 168.656, 14.890],
  ["M9", 168.656, 17.890],
  ["M9", 156.656, 55.890],
  ["M9", 156.656, 58.890],
  ["M9", 156.656, 61.890],
  ["M9", 156.656, 64.890],
  ["M9", 156.656, 67.890],
  ["M9", 162.656, 55.890],
  ["M9", 162.656, 58.890],
  ["M9", 162.656, 61.890],
  ["M9", 162.656, 64.890],
  ["M9", 162.656, 67.890],
  ["M9", 168.656, 55.890],
  ["M9", 168.656, 58.890],
  ["M9", 168.656, 61.890],
  ["M9", 168.656, 64.890],
  ["M9", 168.656, 67.890],
  ["M9", 156.656, 105.890],
  ["M9", 156.656, 108.890],
  ["M9", 156.656, 111.890],
  ["M9", 156.656, 114.890],
  ["M9", 156.656, 117.890],
  ["M9", 162.656, 105.890],
  ["M9", 162.656, 108.890],
  ["M9", 162.656, 111.890],
  ["M9", 162.656, 114.890],
  ["M9", 162.656, 117.890],
  ["M9", 168.656, 105.890],
  ["M9", 168.656, 108.890],
  ["M9", 168.656, 111.890],
  ["M9", 168.656, 114.890],
  ["M9", 168.656, 117.890],
  ["M9", 156.656, 155.890],
  ["M9", 156.656, 158.890],
  ["M9", 156.656, 161.890],
  ["M9", 156.656, 164.890],
  ["M9", 156.656, 167.890],
  ["M9", 162.656, 155.890],
  ["M9", 162.656, 158.890],
  ["M9", 162.656, 161.890],
  ["M9", 162.656, 164.890],
  ["M9", 162.656, 167.890],
  ["M9", 168.656, 155.890],
  ["M9", 168.656, 158.890],
  ["M9", 168.656, 161.890],
  ["M9", 168.656, 164.890],
  ["M9", 168.656, 167.890],
  ["M9", 156.656, 205.890],
  ["M9", 156.656, 208.890],
  ["M9", 156.656, 211.890],
  ["M9", 156.656, 214.890],
  ["M9", 156.656, 217.890],
  ["M9", 162.656, 205.890],
  ["M9", 162.656, 208.890],
  ["M9", 162.656, 211.890],
  ["M9", 162.656, 214.890],
  ["M9", 162.656, 217.890],
  ["M9", 168.656, 205.890],
  ["M9", 168.656, 208.890],
  ["M9", 168.656, 211.890],
  ["M9", 168.656, 214.890],
  ["M9", 168.656, 217.890],
  ["M9", 156.656, 255.890],
  ["M9", 156.656, 258.890],
  ["M9", 156.656, 261.890],
  ["M9", 156.656, 264.890],
  ["M9", 156.656, 267.890],
  ["M9", 162.656, 255.890],
  ["M9", 162.656, 258.890],
  ["M9", 162.656, 261.890],
  ["M9", 162.656, 264.890],
  ["M9", 162.656, 267.890],
  ["M9", 168.656, 255.890],
  ["M9", 168.656, 258.890],
  ["M9", 168.656, 261.890],
  ["M9", 168.656, 264.890],
  ["M9", 168.656, 267.890],
  ["M9", 206.656, 5.890],
  ["M9", 206.656, 8.890],
  ["M9", 206.656, 11.890],
  ["M9", 206.656, 14.890],
  ["M9", 206.656, 17.890],
  ["M9", 212.656, 5.890],
  ["M9", 212.656, 8.890],
  ["M9", 212.656, 11.890],
  ["M9", 212.656, 14.890],
  ["M9", 212.656, 17.890],
  ["M9", 218.656, 5.890],
  ["M9", 218.656, 8.890],
  ["M9", 218.656, 11.890],
  ["M9", 218.656, 14.890],
  ["M9", 218.656, 17.890],
  ["M9", 206.656, 55.890],
  ["M9", 206.656, 58.890],
  ["M9", 206.656, 61.890],
  ["M9", 206.656, 64.890],
  ["M9", 206.656, 67.890],
  ["M9", 212.656, 55.890],
  ["M9", 212.656, 58.890],
  ["M9", 212.656, 61.890],
  ["M9", 212.656, 64.890],
  ["M9", 212.656, 67.890],
  ["M9", 218.656, 55.890],
  ["M9", 218.656, 58.890],
  ["M9", 218.656, 61.890],
  ["M9", 218.656, 64.890],
  ["M9", 218.656, 67.890],
  ["M9", 206.656, 105.890],
  ["M9", 206.656, 108.890],
  ["M9", 206.656, 111.890],
  ["M9", 206.656, 114.890],
  ["M9", 206.656, 117.890],
  ["M9", 212.656, 105.890],
  ["M9", 212.656, 108.890],
  ["M9", 212.656, 111.890],
  ["M9", 212.656, 114.890],
  ["M9", 212.656, 117.890],
  ["M9", 218.656, 105.890],
  ["M9", 218.656, 108.890],
  ["M9", 218.656, 111.890],
  ["M9", 218.656, 114.890],
  ["M9", 218.656, 117.890],
  ["M9", 206.656, 155.890],
  ["M9", 206.656, 158.890],
  ["M9", 206.656, 161.890],
  ["M9", 206.656, 164.890],
  ["M9", 206.656, 167.890],
  ["M9", 212.656, 155.890],
  ["M9", 212.656, 158.890],
  ["M9", 212.656, 161.890],
  ["M9", 212.656, 164.890],
  ["M9", 212.656, 167.890],
  ["M9", 218.656, 155.890],
  ["M9", 218.656, 158.890],
  ["M9", 218.656, 161.890],
  ["M9", 218.656, 164.890],
  ["M9", 218.656, 167.890],
  ["M9", 206.656, 205.890],
  ["M9", 206.656, 208.890],
  ["M9", 206.656, 211.890],
  ["M9", 206.656, 214.890],
  ["M9", 206.656, 217.890],
  ["M9", 212.656, 205.890],
  ["M9", 212.656, 208.890],
  ["M9", 212.656, 211.890],
  ["M9", 212.656, 214.890],
  ["M9", 212.656, 217.890],
  ["M9", 218.656, 205.890],
  ["M9", 218.656, 208.890],
  ["M9", 218.656, 211.890],
  ["M9", 218.656, 214.890],
  ["M9", 218.656, 217.890],
  ["M9", 206.656, 255.890],
  ["M9", 206.656, 258.890],
  ["M9", 206.656, 261.890],
  ["M9", 206.656, 264.890],
  ["M9", 206.656, 267.890],
  ["M9", 212.656, 255.890],
  ["M9", 212.656, 258.890],
  ["M9", 212.656, 261.890],
  ["M9", 212.656, 264.890],
  ["M9", 212.656, 267.890],
  ["M9", 218.656, 255.890],
  ["M9", 218.656, 258.890],
  ["M9", 218.656, 261.890],
  ["M9", 218.656, 264.890],
  ["M9", 218.656, 267.890],
  ["M9", 256.656, 5.890],
  ["M9", 256.656, 8.890],
  ["M9", 256.656, 11.890],
  ["M9", 256.656, 14.890],
  ["M9", 256.656, 17.890],
  ["M9", 262.656, 5.890],
  ["M9", 262.656, 8.890],
  ["M9", 262.656, 11.890],
  ["M9", 262.656, 14.890],
  ["M9", 262.656, 17.890],
  ["M9", 268.656, 5.890],
  ["M9", 268.656, 8.890],
  ["M9", 268.656, 11.890],
  ["M9", 268.656, 14.890],
  ["M9", 268.656, 17.890],
  ["M9", 256.656, 55.890],
  ["M9", 256.656, 58.890],
  ["M9", 256.656, 61.890],
  ["M9", 256.656, 64.890],
  ["M9", 256.656, 67.890],
  ["M9", 262.656, 55.890],
  ["M9", 262.656, 58.890],
  ["M9", 262.656, 61.890],
  ["M9", 262.656, 64.890],
  ["M9", 262.656, 67.890],
  ["M9", 268.656, 55.890],
  ["M9", 268.656, 58.890],
  ["M9", 268.656, 61.890],
  ["M9", 268.656, 64.890],
  ["M9", 268.656, 67.890],
  ["M9", 256.656, 105.890],
  ["M9", 256.656, 108.890],
  ["M9", 256.656, 111.890],
  ["M9", 256.656, 114.890],
  ["M9", 256.656, 117.890],
  ["M9", 262.656, 105.890],
  ["M9", 262.656, 108.890],
  ["M9", 262.656, 111.890],
  ["M9", 262.656, 114.890],
  ["M9", 262.656, 117.890],
  ["M9", 268.656, 105.890],
  ["M9", 268.656, 108.890],
  ["M9", 268.656, 111.890],
  ["M9", 268.656, 114.890],
  ["M9", 268.656, 117.890],
  ["M9", 256.656, 155.890],
  ["M9", 256.656, 158.890],
  ["M9", 256.656, 161.890],
  ["M9", 256.656, 164.890],
  ["M9", 256.656, 167.890],
  ["M9", 262.656, 155.890],
  ["M9", 262.656, 158.890],
  ["M9", 262.656, 161.890],
  ["M9", 262.656, 164.890],
  ["M9", 262.656, 167.890],
  ["M9", 268.656, 155.890],
  ["M9", 268.656, 158.890],
  ["M9", 268.656, 161.890],
  ["M9", 268.656, 164.890],
  ["M9", 268.656, 167.890],
  ["M9", 256.656, 205.890],
  ["M9", 256.656, 208.890],
  ["M9", 256.656, 211.890],
  ["M9", 256.656, 214.890],
  ["M9", 256.656, 217.890],
  ["M9", 262.656, 205.890],
  ["M9", 262.656, 208.890],
  ["M9", 262.656, 211.890],
  ["M9", 262.656, 214.890],
  ["M9", 262.656, 217.890],
  ["M9", 268.656, 205.890],
  ["M9", 268.656, 208.890],
  ["M9", 268.656, 211.890],
  ["M9", 268.656, 214.890],
  ["M9", 268.656, 217.890],
  ["M9", 256.656, 255.890],
  ["M9", 256.656, 258.890],
  ["M9", 256.656, 261.890],
  ["M9", 256.656, 264.890],
  ["M9", 256.656, 267.890],
  ["M9", 262.656, 255.890],
  ["M9", 262.656, 258.890],
  ["M9", 262.656, 261.890],
  ["M9", 262.656, 264.890],
  ["M9", 262.656, 267.890],
  ["M9", 268.656, 255.890],
  ["M9", 268.656, 258.890],
  ["M9", 268.656, 261.890],
  ["M9", 268.656, 264.890],
  ["M9", 268.656, 267.890],
  ["M9", 306.656, 5.890],
  ["M9", 306.656, 8.890],
  ["M9", 306.656, 11.890],
  ["M9", 306.656, 14.890],
  ["M9", 306.656, 17.890],
  ["M9", 312.656, 5.890],
  ["M9", 312.656, 8.890],
  ["M9", 312.656, 11.890],
  ["M9", 312.656, 14.890],
  ["M9", 312.656, 17.890],
  ["M9", 318.656, 5.890],
  ["M9", 318.656, 8.890],
  ["M9", 318.656, 11.890],
  ["M9", 318.656, 14.890],
  ["M9", 318.656, 17.890],
  ["M9", 306.656, 55.890],
  ["M9", 306.656, 58.890],
  ["M9", 306.656, 61.890],
  ["M9", 306.656, 64.890],
  ["M9", 306.656, 67.890],
  ["M9", 312.656, 55.890],
  ["M9", 312.656, 58.890],
  ["M9", 312.656, 61.890],
  ["M9", 312.656, 64.890],
  ["M9", 312.656, 67.890],
  ["M9", 318.656, 55.890],
  ["M9", 318.656, 58.890],
  ["M9", 318.656, 61.890],
  ["M9", 318.656, 64.890],
  ["M9", 318.656, 67.890],
  ["M9", 306.656, 105.890],
  ["M9", 306.656, 108.890],
  ["M9", 306.656, 111.890],
  ["M9", 306.656, 114.890],
  ["M9", 306.656, 117.890],
  ["M9", 312.656, 105.890],
  ["M9", 312.656, 108.890],
  ["M9", 312.656, 111.890],
  ["M9", 312.656, 114.890],
  ["M9", 312.656, 117.890],
  ["M9", 318.656, 105.890],
  ["M9", 318.656, 108.890],
  ["M9", 318.656, 111.890],
  ["M9", 318.656, 114.890],
  ["M9", 318.656, 117.890],
  ["M9", 306.656, 155.890],
  ["M9", 306.656, 158.890],
  ["M9", 306.656, 161.890],
  ["M9", 306.656, 164.890],
  ["M9", 306.656, 167.890],
  ["M9", 312.656, 155.890],
  ["M9", 312.656, 158.890],
  ["M9", 312.656, 161.890],
  ["M9", 312.656, 164.890],
  ["M9", 312.656, 167.890],
  ["M9", 318.656, 155.890],
  ["M9", 318.656, 158.890],
  ["M9", 318.656, 161.890],
  ["M9", 318.656, 164.890],
  ["M9", 318.656, 167.890],
  ["M9", 306.656, 205.890],
  ["M9", 306.656, 208.890],
  ["M9", 306.656, 211.890],
  ["M9", 306.656, 214.890],
  ["M9", 306.656, 217.890],
  ["M9", 312.656, 205.890],
  ["M9", 312.656, 208.890],
  ["M9", 312.656, 211.890],
  ["M9", 312.656, 214.890],
  ["M9", 312.656, 217.890],
  ["M9", 318.656, 205.890],
  ["M9", 318.656, 208.890],
  ["M9", 318.656, 211.890],
  ["M9", 318.656, 214.890],
  ["M9", 318.656, 217.890],
  ["M9", 306.656, 255.890],
  ["M9", 306.656, 258.890],
  ["M9", 306.656, 261.890],
  ["M9", 306.656, 264.890],
  ["M9", 306.656, 267.890],
  ["M9", 312.656, 255.890],
  ["M9", 312.656, 258.890],
  ["M9", 312.656, 261.890],
  ["M9", 312.656, 264.890],
  ["M9", 312.656, 267.890],
  ["M9", 318.656, 255.890],
  ["M9", 318.656, 258.890],
  ["M9", 318.656, 261.890],
  ["M9", 318.656, 264.890],
  ["M9", 318.656, 267.890],
  ["M9", 356.656, 5.890],
  ["M9", 356.656, 8.890],
  ["M9", 356.656, 11.890],
  ["M9", 356.656, 14.890],
  ["M9", 356.656, 17.890],
  ["M9", 362.656, 5.890],
  ["M9", 362.656, 8.890],
  ["M9", 362.656, 11.890],
  ["M9", 362.656, 14.890],
  ["M9", 362.656, 17.890],
  ["M9", 368.656, 5.890],
  ["M9", 368.656, 8.890],
  ["M9", 368.656, 11.890],
  ["M9", 368.656, 14.890],
  ["M9", 368.656, 17.890],
  ["M9", 356.656, 55.890],
  ["M9", 356.656, 58.890],
  ["M9", 356.656, 61.890],
  ["M9", 356.656, 64.890],
  ["M9", 356.656, 67.890],
  ["M9", 362.656, 55.890],
  ["M9", 362.656, 58.890],
  ["M9", 362.656, 61.890],
  ["M9", 362.656, 64.890],
  ["M9", 362.656, 67.890],
  ["M9", 368.656, 55.890],
  ["M9", 368.656, 58.890],
  ["M9", 368.656, 61.890],
  ["M9", 368.656, 64.890],
  ["M9", 368.656, 67.890],
  ["M9", 356.656, 105.890],
  ["M9", 356.656, 108.890],
  ["M9", 356.656, 111.890],
  ["M9", 356.656, 114.890],
  ["M9", 356.656, 117.890],
  ["M9", 362.656, 105.890],
  ["M9", 362.656, 108.890],
  ["M9", 362.656, 111.890],
  ["M9", 362.656, 114.890],
  ["M9", 362.656, 117.890],
  ["M9", 368.656, 105.890],
  ["M9", 368.656, 108.890],
  ["M9", 368.656, 111.890],
  ["M9", 368.656, 114.890],
  ["M9", 368.656, 117.890],
  ["M9", 356.656, 155.890],
  ["M9", 356.656, 158.890],
  ["M9", 356.656, 161.890],
  ["M9", 356.656, 164.890],
  ["M9", 356.656, 167.890],
  ["M9", 362.656, 155.890],
  ["M9", 362.656, 158.890],
  ["M9", 362.656, 161.890],
  ["M9", 362.656, 164.890],
  ["M9", 362.656, 167.890],
  ["M9", 368.656, 155.890],
  ["M9", 368.656, 158.890],
  ["M9", 368.656, 161.890],
  ["M9", 368.656, 164.890],
  ["M9", 368.656, 167.890],
  ["M9", 356.656, 205.890],
  ["M9", 356.656, 208.890],
  ["M9", 356.656, 211.890],
  ["M9", 356.656, 214.890],
  ["M9", 356.656, 217.890],
  ["M9", 362.656, 205.890],
  ["M9", 362.656, 208.890],
  ["M9", 362.656, 211.890],
  ["M9", 362.656, 214.890],
  ["M9", 362.656, 217.890],
  ["M9", 368.656, 205.890],
  ["M9", 368.656, 208.890],
  ["M9", 368.656, 211.890],
  ["M9", 368.656, 214.890],
  ["M9", 368.656, 217.890],
  ["M9", 356.656, 255.890],
  ["M9", 356.656, 258.890],
  ["M9", 356.656, 261.890],
  ["M9", 356.656, 264.890],
  ["M9", 356.656, 267.890],
  ["M9", 362.656, 255.890],
  ["M9", 362.656, 258.890],
  ["M9", 362.656, 261.890],
  ["M9", 362.656, 264.890],
  ["M9", 362.656, 267.890],
  ["M9", 368.656, 255.890],
  ["M9", 368.656, 258.890],
  ["M9", 368.656, 261.890],
  ["M9", 368.656, 264.890],
  ["M9", 368.656, 267.890],
  ["M9", 406.656, 5.890],
  ["M9", 406.656, 8.890],
  ["M9", 406.656, 11.890],
  ["M9", 406.656, 14.890],
  ["M9", 406.656, 17.890],
  ["M9", 412.656, 5.890],
  ["M9", 412.656, 8.890],
  ["M9", 412.656, 11.890],
  ["M9", 412.656, 14.890],
  ["M9", 412.656, 17.890],
  ["M9", 418.656, 5.890],
  ["M9", 418.656, 8.890],
  ["M9", 418.656, 11.890],
  ["M9", 418.656, 14.890],
  ["M9", 418.656, 17.890],
  ["M9", 406.656, 55.890],
  ["M9", 406.656, 58.890],
  ["M9", 406.656, 61.890],
  ["M9", 406.656, 64.890],
  ["M9", 406.656, 67.890],
  ["M9", 412.656, 55.890],
  ["M9", 412.656, 58.890],
  ["M9", 412.656, 61.890],
  ["M9", 412.656, 64.890],
  ["M9", 412.656, 67.890],
  ["M9", 418.656, 55.890],
  ["M9", 418.656, 58.890],
  ["M9", 418.656, 61.890],
  ["M9", 418.656, 64.890],
  ["M9", 418.656, 67.890],
  ["M9", 406.656, 105.890],
  ["M9", 406.656, 108.890],
  ["M9", 406.656, 111.890],
  ["M9", 406.656, 114.890],
  ["M9", 406.656, 117.890],
  ["M9", 412.656, 105.890],
  ["M9", 412.656, 108.890],
  ["M9", 412.656, 111.890],
  ["M9", 412.656, 114.890],
  ["M9", 412.656, 117.890],
  ["M9", 418.656, 105.890],
  ["M9", 418.656, 108.890],
  ["M9", 418.656, 111.890],
  ["M9", 418.656, 114.890],
  ["M9", 418.656, 117.890],
  ["M9", 406.656, 155.890],
  ["M9", 406.656, 158.890],
  ["M9", 406.656, 161.890],
  ["M9", 406.656, 164.890],
  ["M9", 406.656, 167.890],
  ["M9", 412.656, 155.890],
  ["M9", 412.656, 158.890],
  ["M9", 412.656, 161.890],
  ["M9", 412.656, 164.890],
  ["M9", 412.656, 167.890],
  ["M9", 418.656, 155.890],
  ["M9", 418.656, 158.890],
  ["M9", 418.656, 161.890],
  ["M9", 418.656, 164.890],
  ["M9", 418.656, 167.890],
  ["M9", 406.656, 205.890],
  ["M9", 406.656, 208.890],
  ["M9", 406.656, 211.890],
  ["M9", 406.656, 214.890],
  ["M9", 406.656, 217.890],
  ["M9", 412.656, 205.890],
  ["M9", 412.656, 208.890],
  ["M9", 412.656, 211.890],
  ["M9", 412.656, 214.890],
  ["M9", 412.656, 217.890],
  ["M9", 418.656, 205.890],
  ["M9", 418.656, 208.890],
  ["M9", 418.656, 211.890],
  ["M9", 418.656, 214.890],
  ["M9", 418.656, 217.890],
  ["M9", 406.656, 255.890],
  ["M9", 406.656, 258.890],
  ["M9", 406.656, 261.890],
  ["M9", 406.656, 264.890],
  ["M9", 406.656, 267.890],
  ["M9", 412.656, 255.890],
  ["M9", 412.656, 258.890],
  ["M9", 412.656, 261.890],
  ["M9", 412.656, 264.890],
  ["M9", 412.656, 267.890],
  ["M9", 418.656, 255.890],
  ["M9", 418.656, 258.890],
  ["M9", 418.656, 261.890],
  ["M9", 418.656, 264.890],
  ["M9", 418.656, 267.890],
  ["M9", 456.656, 5.890],
  ["M9", 456.656, 8.890],
  ["M9", 456.656, 11.890],
  ["M9", 456.656, 14.890],
  ["M9", 456.656, 17.890],
  ["M9", 462.656, 5.890],
  ["M9", 462.656, 8.890],
  ["M9", 462.656, 11.890],
  ["M9", 462.656, 14.890],
  ["M9", 462.656, 17.890],
  ["M9", 468.656, 5.890],
  ["M9", 468.656, 8.890],
  ["M9", 468.656, 11.890],
  ["M9", 468.656, 14.890],
  ["M9", 468.656, 17.890],
  ["M9", 456.656, 55.890],
  ["M9", 456.656, 58.890],
  ["M9", 456.656, 61.890],
  ["M9", 456.656, 64.890],
  ["M9", 456.656, 67.890],
  ["M9", 462.656, 55.890],
  ["M9", 462.656, 58.890],
  ["M9", 462.656, 61.890],
  ["M9", 462.656, 64.890],
  ["M9", 462.656, 67.890],
  ["M9", 468.656, 55.890],
  ["M9", 468.656, 58.890],
  ["M9", 468.656, 61.890],
  ["M9", 468.656, 64.890],
  ["M9", 468.656, 67.890],
  ["M9", 456.656, 105.890],
  ["M9", 456.656, 108.890],
  ["M9", 456.656, 111.890],
  ["M9", 456.656, 114.890],
  ["M9", 456.656, 117.890],
  ["M9", 462.656, 105.890],
  ["M9", 462.656, 108.890],
  ["M9", 462.656, 111.890],
  ["M9", 462.656, 114.890],
  ["M9", 462.656, 117.890],
  ["M9", 468.656, 105.890],
  ["M9", 468.656, 108.890],
  ["M9", 468.656, 111.890],
  ["M9", 468.656, 114.890],
  ["M9", 468.656, 117.890],
  ["M9", 456.656, 155.890],
  ["M9", 456.656, 158.890],
  ["M9", 456.656, 161.890],
  ["M9", 456.656, 164.890],
  ["M9", 456.656, 167.890],
  ["M9", 462.656, 155.890],
  ["M9", 462.656, 158.890],
  ["M9", 462.656, 161.890],
  ["M9", 462.656, 164.890],
  ["M9", 462.656, 167.890],
  ["M9", 468.656, 155.890],
  ["M9", 468.656, 158.890],
  ["M9", 468.656, 161.890],
  ["M9", 468.656, 164.890],
  ["M9", 468.656, 167.890],
  ["M9", 456.656, 205.890],
  ["M9", 456.656, 208.890],
  ["M9", 456.656, 211.890],
  ["M9", 456.656, 214.890],
  ["M9", 456.656, 217.890],
  ["M9", 462.656, 205.890],
  ["M9", 462.656, 208.890],
  ["M9", 462.656, 211.890],
  ["M9", 462.656, 214.890],
  ["M9", 462.656, 217.890],
  ["M9", 468.656, 205.890],
  ["M9", 468.656, 208.890],
  ["M9", 468.656, 211.890],
  ["M9", 468.656, 214.890],
  ["M9", 468.656, 217.890],
  ["M9", 456.656, 255.890],
  ["M9", 456.656, 258.890],
  ["M9", 456.656, 261.890],
  ["M9", 456.656, 264.890],
  ["M9", 456.656, 267.890],
  ["M9", 462.656, 255.890],
  ["M9", 462.656, 258.890],
  ["M9", 462.656, 261.890],
  ["M9", 462.656, 264.890],
  ["M9", 462.656, 267.890],
  ["M9", 468.656, 255.890],
  ["M9", 468.656, 258.890],
  ["M9", 468.656, 261.890],
  ["M9", 468.656, 264.890],
  ["M9", 468.656, 267.890],
  ["M9", 506.656, 5.890],
  ["M9", 506.656, 8.890],
  ["M9", 506.656, 11.890],
  ["M9", 506.656, 14.890],
  ["M9", 506.656, 17.890],
  ["M9", 512.656, 5.890],
  ["M9", 512.656, 8.890],
  ["M9", 512.656, 11.890],
  ["M9", 512.656, 14.890],
  ["M9", 512.656, 17.890],
  ["M9", 518.656, 5.890],
  ["M9", 518.656, 8.890],
  ["M9", 518.656, 11.890],
  ["M9", 518.656, 14.890],
  ["M9", 518.656, 17.890],
  ["M9", 506.656, 55.890],
  ["M9", 506.656, 58.890],
  ["M9", 506.656, 61.890],
  ["M9", 506.656, 64.890],
  ["M9", 506.656, 67.890],
  ["M9", 512.656, 55.890],
  ["M9", 512.656, 58.890],
  ["M9", 512.656, 61.890],
  ["M9", 512.656, 64.890],
  ["M9", 512.656, 67.890],
  ["M9", 518.656, 55.890],
  ["M9", 518.656, 58.890],
  ["M9", 518.656, 61.890],
  ["M9", 518.656, 64.890],
  ["M9", 518.656, 67.890],
  ["M9", 506.656, 105.890],
  ["M9", 506.656, 108.890],
  ["M9", 506.656, 111.890],
  ["M9", 506.656, 114.890],
  ["M9", 506.656, 117.890],
  ["M9", 512.656, 105.890],
  ["M9", 512.656, 108.890],
  ["M9", 512.656, 111.890],
  ["M9", 512.656, 114.890],
  ["M9", 512.656, 117.890],
  ["M9", 518.656, 105.890],
  ["M9", 518.656, 108.890],
  ["M9", 518.656, 111.890],
  ["M9", 518.656, 114.890],
  ["M9", 518.656, 117.890],
  ["M9", 506.656, 155.890],
  ["M9", 506.656, 158.890],
  ["M9", 506.656, 161.890],
  ["M9", 506.656, 164.890],
  ["M9", 506.656, 167.890],
  ["M9", 512.656, 155.890],
  ["M9", 512.656, 158.890],
  ["M9", 512.656, 161.890],
  ["M9", 512.656, 164.890],
  ["M9", 512.656, 167.890],
  ["M9", 518.656, 155.890],
  ["M9", 518.656, 158.890],
  ["M9", 518.656, 161.890],
  ["M9", 518.656, 164.890],
  ["M9", 518.656, 167.890],
  ["M9", 506.656, 205.890],
  ["M9", 506.656, 208.890],
  ["M9", 506.656, 211.890],
  ["M9", 506.656, 214.890],
  ["M9", 506.656, 217.890],
  ["M9", 512.656, 205.890],
  ["M9", 512.656, 208.890],
  ["M9", 512.656, 211.890],
  ["M9", 512.656, 214.890],
  ["M9", 512.656, 217.890],
  ["M9", 518.656, 205.890],
  ["M9", 518.656, 208.890],
  ["M9", 518.656, 211.890],
  ["M9", 518.656, 214.890],
  ["M9", 518.656, 217.890],
  ["M9", 506.656, 255.890],
  ["M9", 506.656, 258.890],
  ["M9", 506.656, 261.890],
  ["M9", 506.656, 264.890],
  ["M9", 506.656, 267.890],
  ["M9", 512.656, 255.890],
  ["M9", 512.656, 258.890],
  ["M9", 512.656, 261.890],
  ["M9", 512.656, 264.890],
  ["M9", 512.656, 267.890],
  ["M9", 518.656, 255.890],
  ["M9", 518.656, 258.890],
  ["M9", 518.656, 261.890],
  ["M9", 518.656, 264.890],
  ["M9", 518.656, 267.890],
]
sources.VSS = [
  ["M9", 31.656, 30.890],
  ["M9", 31.656, 33.890],
  ["M9", 31.656, 36.890],
  ["M9", 31.656, 39.890],
  ["M9", 31.656, 42.890],
  ["M9", 37.656, 30.890],
  ["M9", 37.656, 33.890],
  ["M9", 37.656, 36.890],
  ["M9", 37.656, 39.890],
  ["M9", 37.656, 42.890],
  ["M9", 43.656, 30.890],
  ["M9", 43.656, 33.890],
  ["M9", 43.656, 36.890],
  ["M9", 43.656, 39.890],
  ["M9", 43.656, 42.890],
  ["M9", 31.656, 80.890],
  ["M9", 31.656, 83.890],
  ["M9", 31.656, 86.890],
  ["M9", 31.656, 89.890],
  ["M9", 31.656, 92.890],
  ["M9", 37.656, 80.890],
  ["M9", 37.656, 83.890],
  ["M9", 37.656, 86.890],
  ["M9", 37.656, 89.890],
  ["M9", 37.656, 92.890],
  ["M9", 43.656, 80.890],
  ["M9", 43.656, 83.890],
  ["M9", 43.656, 86.890],
  ["M9", 43.656, 89.890],
  ["M9", 43.656, 92.890],
  ["M9", 31.656, 130.890],
  ["M9", 31.656, 133.890],
  ["M9", 31.656, 136.890],
  ["M9", 31.656, 139.890],
  ["M9", 31.656, 142.890],
  ["M9", 37.656, 130.890],
  ["M9", 37.656, 133.890],
  ["M9", 37.656, 136.890],
  ["M9", 37.656, 139.890],
  ["M9", 37.656, 142.890],
  ["M9", 43.656, 130.890],
  ["M9", 43.656, 133.890],
  ["M9", 43.656, 136.890],
  ["M9", 43.656, 139.890],
  ["M9", 43.656, 142.890],
  ["M9", 31.656, 180.890],
  ["M9", 31.656, 183.890],
  ["M9", 31.656, 186.890],
  ["M9", 31.656, 189.890],
  ["M9", 31.656, 192.890],
  ["M9", 37.656, 180.890],
  ["M9", 37.656, 183.890],
  ["M9", 37.656, 186.890],
  ["M9", 37.656, 189.890],
  ["M9", 37.656, 192.890],
  ["M9", 43.656, 180.890],
  ["M9", 43.656, 183.890],
  ["M9", 43.656, 186.890],
  ["M9", 43.656, 189.890],
  ["M9", 43.656, 192.890],
  ["M9", 31.656, 230.890],
  ["M9", 31.656, 233.890],
  ["M9", 31.656, 236.890],
  ["M9", 31.656, 239.890],
  ["M9", 31.656, 242.890],
  ["M9", 37.656, 230.890],
  ["M9", 37.656, 233.890],
  ["M9", 37.656, 236.890],
  ["M9", 37.656, 239.890],
  ["M9", 37.656, 242.890],
  ["M9", 43.656, 230.890],
  ["M9", 43.656, 233.890],
  ["M9", 43.656, 236.890],
  ["M9", 43.656, 239.890],
  ["M9", 43.656, 242.890],
  ["M9", 81.656, 30.890],
  ["M9", 81.656, 33.890],
  ["M9", 81.656, 36.890],
  ["M9", 81.656, 39.890],
  ["M9", 81.656, 42.890],
  ["M9", 87.656, 30.890],
  ["M9", 87.656, 33.890],
  ["M9", 87.656, 36.890],
  ["M9", 87.656, 39.890],
  ["M9", 87.656, 42.890],
  ["M9", 93.656, 30.890],
  ["M9", 93.656, 33.890],
  ["M9", 93.656, 36.890],
  ["M9", 93.656, 39.890],
  ["M9", 93.656, 42.890],
  ["M9", 81.656, 80.890],
  ["M9", 81.656, 83.890],
  ["M9", 81.656, 86.890],
  ["M9", 81.656, 89.890],
  ["M9", 81.656, 92.890],
  ["M9", 87.656, 80.890],
  ["M9", 87.656, 83.890],
  ["M9", 87.656, 86.890],
  ["M9", 87.656, 89.890],
  ["M9", 87.656, 92.890],
  ["M9", 93.656, 80.890],
  ["M9", 93.656, 83.890],
  ["M9", 93.656, 86.890],
  ["M9", 93.656, 89.890],
  ["M9", 93.656, 92.890],
  ["M9", 81.656, 130.890],
  ["M9", 81.656, 133.890],
  ["M9", 81.656, 136.890],
  ["M9", 81.656, 139.890],
  ["M9", 81.656, 142.890],
  ["M9", 87.656, 130.890],
  ["M9", 87.656, 133.890],
  ["M9", 87.656, 136.890],
  ["M9", 87.656, 139.890],
  ["M9", 87.656, 142.890],
  ["M9", 93.656, 130.890],
  ["M9", 93.656, 133.890],
  ["M9", 93.656, 136.890],
  ["M9", 93.656, 139.890],
  ["M9", 93.656, 142.890],
  ["M9", 81.656, 180.890],
  ["M9", 81.656, 183.890],
  ["M9", 81.656, 186.890],
  ["M9", 81.656, 189.890],
  ["M9", 81.656, 192.890],
  ["M9", 87.656, 180.890],
  ["M9", 87.656, 183.890],
  ["M9", 87.656, 186.890],
  ["M9", 87.656, 189.890],
  ["M9", 87.656, 192.890],
  ["M9", 93.656, 180.890],
  ["M9", 93.656, 183.890],
  ["M9", 93.656, 186.890],
  ["M9", 93.656, 189.890],
  ["M9", 93.656, 192.890],
  ["M9", 81.656, 230.890],
  ["M9", 81.656, 233.890],
  ["M9", 81.656, 236.890],
  ["M9", 81.656, 239.890],
  ["M9", 81.656, 242.890],
  ["M9", 87.656, 230.890],
  ["M9", 87.656, 233.890],
  ["M9", 87.656, 236.890],
  ["M9", 87.656, 239.890],
  ["M9", 87.656, 242.890],
  ["M9", 93.656, 230.890],
  ["M9", 93.656, 233.890],
  ["M9", 93.656, 236.890],
  ["M9", 93.656, 239.890],
  ["M9", 93.656, 242.890],
  ["M9", 131.656, 30.890],
  ["M9", 131.656, 33.890],
  ["M9", 131.656, 36.890],
  ["M9", 131.656, 39.890],
  ["M9", 131.656, 42.890],
  ["M9", 137.656, 30.890],
  ["M9", 137.656, 33.890],
  ["M9", 137.656, 36.890],
  ["M9", 137.656, 39.890],
  ["M9", 137.656, 42.890],
  ["M9", 143.656, 30.890],
  ["M9", 143.656, 33.890],
  ["M9", 143.656, 36.890],
  ["M9", 143.656, 39.890],
  ["M9", 143.656, 42.890],
  ["M9", 131.656, 80.890],
  ["M9", 131.656, 83.890],
  ["M9", 131.656, 86.890],
  ["M9", 131.656, 89.890],
  ["M9", 131.656, 92.890],
  ["M9", 137.656, 80.890],
  ["M9", 137.656, 83.890],
  ["M9", 137.656, 86.890],
  ["M9", 137.656, 89.890],
  ["M9", 137.656, 92.890],
  ["M9", 143.656, 80.890],
  ["M9", 143.656, 83.890],
  ["M9", 143.656, 86.890],
  ["M9", 143.656, 89.890],
  ["M9", 143.656, 92.890],
  ["M9", 131.656, 130.890],
  ["M9", 131.656, 133.890],
  ["M9", 131.656, 136.890],
  ["M9", 131.656, 139.890],
  ["M9", 131.656, 142.890],
  ["M9", 137.656, 130.890],
  ["M9", 137.656, 133.890],
  ["M9", 137.656, 136.890],
  ["M9", 137.656, 139.890],
  ["M9", 137.656, 142.890],
  ["M9", 143.656, 130.890],
  ["M9", 143.656, 133.890],
  ["M9", 143.656, 136.890],
  ["M9", 143.656, 139.890],
  ["M9", 143.656, 142.890],
  ["M9", 131.656, 180.890],
  ["M9", 131.656, 183.890],
  ["M9", 131.656, 186.890],
  ["M9", 131.656, 189.890],
  ["M9", 131.656, 192.890],
  ["M9", 137.656, 180.890],
  ["M9", 137.656, 183.890],
  ["M9", 137.656, 186.890],
  ["M9", 137.656, 189.890],
  ["M9", 137.656, 192.890],
  ["M9", 143.656, 180.890],
  ["M9", 143.656, 183.890],
  ["M9", 143.656, 186.890],
  ["M9", 143.656, 189.890],
  ["M9", 143.656, 192.890],
  ["M9", 131.656, 230.890],
  ["M9", 131.656, 233.890],
  ["M9", 131.656, 236.890],
  ["M9", 131.656, 239.890],
  ["M9", 131.656, 242.890],
  ["M9", 137.656, 230.890],
  ["M9", 137.656, 233.890],
  ["M9", 137.656, 236.890],
  ["M9", 137.656, 239.890],
  ["M9", 137.656, 242.890],
  ["M9", 143.656, 230.890],
  ["M9", 143.656, 233.890],
  ["M9", 143.656, 236.890],
  ["M9", 143.656, 239.890],
  ["M9", 143.656, 242.890],
  ["M9", 181.656, 30.890],
  ["M9", 181.656, 33.890],
  ["M9", 181.656, 36.890],
  ["M9", 181.656, 39.890],
  ["M9", 181.656, 42.890],
  ["M9", 187.656, 30.890],
  ["M9", 187.656, 33.890],
  ["M9", 187.656, 36.890],
  ["M9", 187.656, 39.890],
  ["M9", 187.656, 42.890],
  ["M9", 193.656, 30.890],
  ["M9", 193.656, 33.890],
  ["M9", 193.656, 36.890],
  ["M9", 193.656, 39.890],
  ["M9", 193.656, 42.890],
  ["M9", 181.656, 80.890],
  ["M9", 181.656, 83.890],
  ["M9", 181.656, 86.890],
  ["M9", 181.656, 89.890],
  ["M9", 181.656, 92.890],
  ["M9", 187.656, 80.890],
  ["M9", 187.656, 83.890],
  ["M9", 187.656, 86.890],
  ["M9", 187.656, 89.890],
  ["M9", 187.656, 92.890],
  ["M9", 193.656, 80.890],
  ["M9", 193.656, 83.890],
  ["M9", 193.656, 86.890],
  ["M9", 193.656, 89.890],
  ["M9", 193.656, 92.890],
  ["M9", 181.656, 130.890],
  ["M9", 181.656, 133.890],
  ["M9", 181.656, 136.890],
  ["M9", 181.656, 139.890],
  ["M9", 181.656, 142.890],
  ["M9", 187.656, 130.890],
  ["M9", 187.656, 133.890],
  ["M9", 187.656, 136.890],
  ["M9", 187.656, 139.890],
  ["M9", 187.656, 142.890],
  ["M9", 193.656, 130.890],
  ["M9", 193.656, 133.890],
  ["M9", 193.656, 136.890],
  ["M9", 193.656, 139.890],
  ["M9", 193.656, 142.890],
  ["M9", 181.656, 180.890],
  ["M9", 181.656, 183.890],
  ["M9", 181.656, 186.890],
  ["M9", 181.656, 189.890],
  ["M9", 181.656, 192.890],
  ["M9", 187.656, 180.890],
  ["M9", 187.656, 183.890],
  ["M9", 187.656, 186.890],
  ["M9", 187.656, 189.890],
  ["M9", 187.656, 192.890],
  ["M9", 193.656, 180.890],
  ["M9", 193.656, 183.890],
  ["M9", 193.656, 186.890],
  ["M9", 193.656, 189.890],
  ["M9", 193.656, 192.890],
  ["M9", 181.656, 230.890],
  ["M9", 181.656, 233.890],
  ["M9", 181.656, 236.890],
  ["M9", 181.656, 239.890],
  ["M9", 181.656, 242.890],
  ["M9", 187.656, 230.890],
  ["M9", 187.656, 233.890],
  ["M9", 187.656, 236.890],
  ["M9", 187.656, 239.890],
  ["M9", 187.656, 242.890],
  ["M9", 193.656, 230.890],
  ["M9", 193.656, 233.890],
  ["M9", 193.656, 236.890],
  ["M9", 193.656, 239.890],
  ["M9", 193.656, 242.890],
  ["M9", 231.656, 30.890],
  ["M9", 231.656, 33.890],
  ["M9", 231.656, 36.890],
  ["M9", 231.656, 39.890],
  ["M9", 231.656, 42.890],
  ["M9", 237.656, 30.890],
  ["M9", 237.656, 33.890],
  ["M9", 237.656, 36.890],
  ["M9", 237.656, 39.890],
  ["M9", 237.656, 42.890],
  ["M9", 243.656, 30.890],
  ["M9", 243.656, 33.890],
  ["M9", 243.656, 36.890],
  ["M9", 243.656, 39.890],
  ["M9", 243.656, 42.890],
  ["M9", 231.656, 80.890],
  ["M9", 231.656, 83.890],
  ["M9", 231.656, 86.890],
  ["M9", 231.656, 89.890],
  ["M9", 231.656, 92.890],
  ["M9", 237.656, 80.890],
  ["M9", 237.656, 83.890],
  ["M9", 237.656, 86.890],
  ["M9", 237.656, 89.890],
  ["M9", 237.656, 92.890],
  ["M9", 243.656, 80.890],
  ["M9", 243.656, 83.890],
  ["M9", 243.656, 86.890],
  ["M9", 243.656, 89.890],
  ["M9", 243.656, 92.890],
  ["M9", 231.656, 130.890],
  ["M9", 231.656, 133.890],
  ["M9", 231.656, 136.890],
  ["M9", 231.656, 139.890],
  ["M9", 231.656, 142.890],
  ["M9", 237.656, 130.890],
  ["M9", 237.656, 133.890],
  ["M9", 237.656, 136.890],
  ["M9", 237.656, 139.890],
  ["M9", 237.656, 142.890],
  ["M9", 243.656, 130.890],
  ["M9", 243.656, 133.890],
  ["M9", 243.656, 136.890],
  ["M9", 243.656, 139.890],
  ["M9", 243.656, 142.890],
  ["M9", 231.656, 180.890],
  ["M9", 231.656, 183.890],
  ["M9", 231.656, 186.890],
  ["M9", 231.656, 189.890],
  ["M9", 231.656, 192.890],
  ["M9", 237.656, 180.890],
  ["M9", 237.656, 183.890],
  ["M9", 237.656, 186.890],
  ["M9", 237.656, 189.890],
  ["M9", 237.656, 192.890],
  ["M9", 243.656, 180.890],
  ["M9", 243.656, 183.890],
  ["M9", 243.656, 186.890],
  ["M9", 243.656, 189.890],
  ["M9", 243.656, 192.890],
  ["M9", 231.656, 230.890],
  ["M9", 231.656, 233.890],
  ["M9", 231.656, 236.890],
  ["M9", 231.656, 239.890],
  ["M9", 231.656, 242.890],
  ["M9", 237.656, 230.890],
  ["M9", 237.656, 233.890],
  ["M9", 237.656, 236.890],
  ["M9", 237.656, 239.890],
  ["M9", 237.656, 242.890],
  ["M9", 243.656, 230.890],
  ["M9", 243.656, 233.890],
  ["M9", 243.656, 236.890],
  ["M9", 243.656, 239.890],
  ["M9", 243.656, 242.890],
  ["M9", 281.656, 30.890],
  ["M9", 281.656, 33.890],
  ["M9", 281.656, 36.890],
  ["M9", 281.656, 39.890],
  ["M9", 281.656, 42.890],
  ["M9", 287.656, 30.890],
  ["M9", 287.656, 33.890],
  ["M9", 287.656, 36.890],
  ["M9", 287.656, 39.890],
  ["M9", 287.656, 42.890],
  ["M9", 293.656, 30.890],
  ["M9", 293.656, 33.890],
  ["M9", 293.656, 36.890],
  ["M9", 293.656, 39.890],
  ["M9", 293.656, 42.890],
  ["M9", 281.656, 80.890],
  ["M9", 281.656, 83.890],
  ["M9", 281.656, 86.890],
  ["M9", 281.656, 89.890],
  ["M9", 281.656, 92.890],
  ["M9", 287.656, 80.890],
  ["M9", 287.656, 83.890],
  ["M9", 287.656, 86.890],
  ["M9", 287.656, 89.890],
  ["M9", 287.656, 92.890],
  ["M9", 293.656, 80.890],
  ["M9", 293.656, 83.890],
  ["M9", 293.656, 86.890],
  ["M9", 293.656, 89.890],
  ["M9", 293.656, 92.890],
  ["M9", 281.656, 130.890],
  ["M9", 281.656, 133.890],
  ["M9", 281.656, 136.890],
  ["M9", 281.656, 139.890],
  ["M9", 281.656, 142.890],
  ["M9", 287.656, 130.890],
  ["M9", 287.656, 133.890],
  ["M9", 287.656, 136.890],
  ["M9", 287.656, 139.890],
  ["M9", 287.656, 142.890],
  ["M9", 293.656, 130.890],
  ["M9", 293.656, 133.890],
  ["M9", 293.656, 136.890],
  ["M9", 293.656, 139.890],
  ["M9", 293.656, 142.890],
  ["M9", 281.656, 180.890],
  ["M9", 281.656, 183.890],
  ["M9", 281.656, 186.890],
  ["M9", 281.656, 189.890],
  ["M9", 281.656, 192.890],
  ["M9", 287.656, 180.890],
  ["M9", 287.656, 183.890],
  ["M9", 287.656, 186.890],
  ["M9", 287.656, 189.890],
  ["M9", 287.656, 192.890],
  ["M9", 293.656, 180.890],
  ["M9", 293.656, 183.890],
  ["M9", 293.656, 186.890],
  ["M9", 293.656, 189.890],
  ["M9", 293.656, 192.890],
  ["M9", 281.656, 230.890],
  ["M9", 281.656, 233.890],
  ["M9", 281.656, 236.890],
  ["M9", 281.656, 239.890],
  ["M9", 281.656, 242.890],
  ["M9", 287.656, 230.890],
  ["M9", 287.656, 233.890],
  ["M9", 287.656, 236.890],
  ["M9", 287.656, 239.890],
  ["M9", 287.656, 242.890],
  ["M9", 293.656, 230.890],
  ["M9", 293.656, 233.890],
  ["M9", 293.656, 236.890],
  ["M9", 293.656, 239.890],
  ["M9", 293.656, 242.890],
  ["M9", 331.656, 30.890],
  ["M9", 331.656, 33.890],
  ["M9", 331.656, 36.890],
  ["M9", 331.656, 39.890],
  ["M9", 331.656, 42.890],
  ["M9", 337.656, 30.890],
  ["M9", 337.656, 33.890],
  ["M9", 337.656, 36.890],
  ["M9", 337.656, 39.890],
  ["M9", 337.656, 42.890],
  ["M9", 343.656, 30.890],
  ["M9", 343.656, 33.890],
  ["M9", 343.656, 36.890],
  ["M9", 343.656, 39.890],
  ["M9", 343.656, 42.890],
  ["M9", 331.656, 80.890],
  ["M9", 331.656, 83.890],
  ["M9", 331.656, 86.890],
  ["M9", 331.656, 89.890],
  ["M9", 331.656, 92.890],
  ["M9", 337.656, 80.890],
  ["M9", 337.656, 83.890],
  ["M9", 337.656, 86.890],
  ["M9", 337.656, 89.890],
  ["M9", 337.656, 92.890],
  ["M9", 343.656, 80.890],
  ["M9", 343.656, 83.890],
  ["M9", 343.656, 86.890],
  ["M9", 343.656, 89.890],
  ["M9", 343.656, 92.890],
  ["M9", 331.656, 130.890],
  ["M9", 331.656, 133.890],
  ["M9", 331.656, 136.890],
  ["M9", 331.656, 139.890],
  ["M9", 331.656, 142.890],
  ["M9", 337.656, 130.890],
  ["M9", 337.656, 133.890],
  ["M9", 337.656, 136.890],
  ["M9", 337.656, 139.890],
  ["M9", 337.656, 142.890],
  ["M9", 343.656, 130.890],
  ["M9", 343.656, 133.890],
  ["M9", 343.656, 136.890],
  ["M9", 343.656, 139.890],
  ["M9", 343.656, 142.890],
  ["M9", 331.656, 180.890],
  ["M9", 331.656, 183.890],
  ["M9", 331.656, 186.890],
  ["M9", 331.656, 189.890],
  ["M9", 331.656, 192.890],
  ["M9", 337.656, 180.890],
  ["M9", 337.656, 183.890],
  ["M9", 337.656, 186.890],
  ["M9", 337.656, 189.890],
  ["M9", 337.656, 192.890],
  ["M9", 343.656, 180.890],
  ["M9", 343.656, 183.890],
  ["M9", 343.656, 186.890],
  ["M9", 343.656, 189.890],
  ["M9", 343.656, 192.890],
  ["M9", 331.656, 230.890],
  ["M9", 331.656, 233.890],
  ["M9", 331.656, 236.890],
  ["M9", 331.656, 239.890],
  ["M9", 331.656, 242.890],
  ["M9", 337.656, 230.890],
  ["M9", 337.656, 233.890],
  ["M9", 337.656, 236.890],
  ["M9", 337.656, 239.890],
  ["M9", 337.656, 242.890],
  ["M9", 343.656, 230.890],
  ["M9", 343.656, 233.890],
  ["M9", 343.656, 236.890],
  ["M9", 343.656, 239.890],
  ["M9", 343.656, 242.890],
  ["M9", 381.656, 30.890],
  ["M9", 381.656, 33.890],
  ["M9", 381.656, 36.890],
  ["M9", 381.656, 39.890],
  ["M9", 381.656, 42.890],
  ["M9", 387.656, 30.890],
  ["M9", 387.656, 33.890],
  ["M9", 387.656, 36.890],
  ["M9", 387.656, 39.890],
  ["M9", 387.656, 42.890],
  ["M9", 393.656, 30.890],
  ["M9", 393.656, 33.890],
  ["M9", 393.656, 36.890],
  ["M9", 393.656, 39.890],
  ["M9", 393.656, 42.890],
  ["M9", 381.656, 80.890],
  ["M9", 381.656, 83.890],
  ["M9", 381.656, 86.890],
  ["M9", 381.656, 89.890],
  ["M9", 381.656, 92.890],
  ["M9", 387.656, 80.890],
  ["M9", 387.656, 83.890],
  ["M9", 387.656, 86.890],
  ["M9", 387.656, 89.890],
  ["M9", 387.656, 92.890],
  ["M9", 393.656, 80.890],
  ["M9", 393.656, 83.890],
  ["M9", 393.656, 86.890],
  ["M9", 393.656, 89.890],
  ["M9", 393.656, 92.890],
  ["M9", 381.656, 130.890],
  ["M9", 381.656, 133.890],
  ["M9", 381.656, 136.890],
  ["M9", 381.656, 139.890],
  ["M9", 381.656, 142.890],
  ["M9", 387.656, 130.890],
  ["M9", 387.656, 133.890],
  ["M9", 387.656, 136.890],
  ["M9", 387.656, 139.890],
  ["M9", 387.656, 142.890],
  ["M9", 393.656, 130.890],
  ["M9", 393.656, 133.890],
  ["M9", 393.656, 136.890],
  ["M9", 393.656, 139.890],
  ["M9", 393.656, 142.890],
  ["M9", 381.656, 180.890],
  ["M9", 381.656, 183.890],
  ["M9", 381.656, 186.890],
  ["M9", 381.656, 189.890],
  ["M9", 381.656, 192.890],
  ["M9", 387.656, 180.890],
  ["M9", 387.656, 183.890],
  ["M9", 387.656, 186.890],
  ["M9", 387.656, 189.890],
  ["M9", 387.656, 192.890],
  ["M9", 393.656, 180.890],
  ["M9", 393.656, 183.890],
  ["M9", 393.656, 186.890],
  ["M9", 393.656, 189.890],
  ["M9", 393.656, 192.890],
  ["M9", 381.656, 230.890],
  ["M9", 381.656, 233.890],
  ["M9", 381.656, 236.890],
  ["M9", 381.656, 239.890],
  ["M9", 381.656, 242.890],
  ["M9", 387.656, 230.890],
  ["M9", 387.656, 233.890],
  ["M9", 387.656, 236.890],
  ["M9", 387.656, 239.890],
  ["M9", 387.656, 242.890],
  ["M9", 393.656, 230.890],
  ["M9", 393.656, 233.890],
  ["M9", 393.656, 236.890],
  ["M9", 393.656, 239.890],
  ["M9", 393.656, 242.890],
  ["M9", 431.656, 30.890],
  ["M9", 431.656, 33.890],
  ["M9", 431.656, 36.890],
  ["M9", 431.656, 39.890],
  ["M9", 431.656, 42.890],
  ["M9", 437.656, 30.890],
  ["M9", 437.656, 33.890],
  ["M9", 437.656, 36.890],
  ["M9", 437.656, 39.890],
  ["M9", 437.656, 42.890],
  ["M9", 443.656, 30.890],
  ["M9", 443.656, 33.890],
  ["M9", 443.656, 36.890],
  ["M9", 443.656, 39.890],
  ["M9", 443.656, 42.890],
  ["M9", 431.656, 80.890],
  ["M9", 431.656, 83.890],
  ["M9", 431.656, 86.890],
  ["M9", 431.656, 89.890],
  ["M9", 431.656, 92.890],
  ["M9", 437.656, 80.890],
  ["M9", 437.656, 83.890],
  ["M9", 437.656, 86.890],
  ["M9", 437.656, 89.890],
  ["M9", 437.656, 92.890],
  ["M9", 443.656, 80.890],
  ["M9", 443.656, 83.890],
  ["M9", 443.656, 86.890],
  ["M9", 443.656, 89.890],
  ["M9", 443.656, 92.890],
  ["M9", 431.656, 130.890],
  ["M9", 431.656, 133.890],
  ["M9", 431.656, 136.890],
  ["M9", 431.656, 139.890],
  ["M9", 431.656, 142.890],
  ["M9", 437.656, 130.890],
  ["M9", 437.656, 133.890],
  ["M9", 437.656, 136.890],
  ["M9", 437.656, 139.890],
  ["M9", 437.656, 142.890],
  ["M9", 443.656, 130.890],
  ["M9", 443.656, 133.890],
  ["M9", 443.656, 136.890],
  ["M9", 443.656, 139.890],
  ["M9", 443.656, 142.890],
  ["M9", 431.656, 180.890],
  ["M9", 431.656, 183.890],
  ["M9", 431.656, 186.890],
  ["M9", 431.656, 189.890],
  ["M9", 431.656, 192.890],
  ["M9", 437.656, 180.890],
  ["M9", 437.656, 183.890],
  ["M9", 437.656, 186.890],
  ["M9", 437.656, 189.890],
  ["M9", 437.656, 192.890],
  ["M9", 443.656, 180.890],
  ["M9", 443.656, 183.890],
  ["M9", 443.656, 186.890],
  ["M9", 443.656, 189.890],
  ["M9", 443.656, 192.890],
  ["M9", 431.656, 230.890],
  ["M9", 431.656, 233.890],
  ["M9", 431.656, 236.890],
  ["M9", 431.656, 239.890],
  ["M9", 431.656, 242.890],
  ["M9", 437.656, 230.890],
  ["M9", 437.656, 233.890],
  ["M9", 437.656, 236.890],
  ["M9", 437.656, 239.890],
  ["M9", 437.656, 242.890],
  ["M9", 443.656, 230.890],
  ["M9", 443.656, 233.890],
  ["M9", 443.656, 236.890],
  ["M9", 443.656, 239.890],
  ["M9", 443.656, 242.890],
  ["M9", 481.656, 30.890],
  ["M9", 481.656, 33.890],
  ["M9", 481.656, 36.890],
  ["M9", 481.656, 39.890],
  ["M9", 481.656, 42.890],
  ["M9", 487.656, 30.890],
  ["M9", 487.656, 33.890],
  ["M9", 487.656, 36.890],
  ["M9", 487.656, 39.890],
  ["M9", 487.656, 42.890],
  ["M9", 493.656, 30.890],
  ["M9", 493.656, 33.890],
  ["M9", 493.656, 36.890],
  ["M9", 493.656, 39.890],
  ["M9", 493.656, 42.890],
  ["M9", 481.656, 80.890],
  ["M9", 481.656, 83.890],
  ["M9", 481.656, 86.890],
  ["M9", 481.656, 89.890],
  ["M9", 481.656, 92.890],
  ["M9", 487.656, 80.890],
  ["M9", 487.656, 83.890],
  ["M9", 487.656, 86.890],
  ["M9", 487.656, 89.890],
  ["M9", 487.656, 92.890],
  ["M9", 493.656, 80.890],
  ["M9", 493.656, 83.890],
  ["M9", 493.656, 86.890],
  ["M9", 493.656, 89.890],
  ["M9", 493.656, 92.890],
  ["M9", 481.656, 130.890],
  ["M9", 481.656, 133.890],
  ["M9", 481.656, 136.890],
  ["M9", 481.656, 139.890],
  ["M9", 481.656, 142.890],
  ["M9", 487.656, 130.890],
  ["M9", 487.656, 133.890],
  ["M9", 487.656, 136.890],
  ["M9", 487.656, 139.890],
  ["M9", 487.656, 142.890],
  ["M9", 493.656, 130.890],
  ["M9", 493.656, 133.890],
  ["M9", 493.656, 136.890],
  ["M9", 493.656, 139.890],
  ["M9", 493.656, 142.890],
  ["M9", 481.656, 180.890],
  ["M9", 481.656, 183.890],
  ["M9", 481.656, 186.890],
  ["M9", 481.656, 189.890],
  ["M9", 481.656, 192.890],
  ["M9", 487.656, 180.890],
  ["M9", 487.656, 183.890],
  ["M9", 487.656, 186.890],
  ["M9", 487.656, 189.890],
  ["M9", 487.656, 192.890],
  ["M9", 493.656, 180.890],
  ["M9", 493.656, 183.890],
  ["M9", 493.656, 186.890],
  ["M9", 493.656, 189.890],
  ["M9", 493.656, 192.890],
  ["M9", 481.656, 230.890],
  ["M9", 481.656, 233.890],
  ["M9", 481.656, 236.890],
  ["M9", 481.656, 239.890],
  ["M9", 481.656, 242.890],
  ["M9", 487.656, 230.890],
  ["M9", 487.656, 233.890],
  ["M9", 487.656, 236.890],
  ["M9", 487.656, 239.890],
  ["M9", 487.656, 242.890],
  ["M9", 493.656, 230.890],
  ["M9", 493.656, 233.890],
  ["M9", 493.656, 236.890],
  ["M9", 493.656, 239.890],
  ["M9", 493.656, 242.890],
]
