# Generated from the top's floorplan by flow/top/pdn.tcl (make signoff/cmt_top.power.toml):
# the bumps on M9, each rail's sources at its bump pads.
[power]
sources.VDD = [["M9", 38.580, 17.000], ["M9", 38.580, 21.000], ["M9", 38.580, 25.000], ["M9", 38.580, 29.000], ["M9", 38.580, 33.000], ["M9", 38.580, 67.000], ["M9", 38.580, 71.000], ["M9", 38.580, 75.000], ["M9", 38.580, 79.000], ["M9", 38.580, 83.000], ["M9", 38.580, 117.000], ["M9", 38.580, 121.000], ["M9", 38.580, 125.000], ["M9", 38.580, 129.000], ["M9", 38.580, 133.000], ["M9", 38.580, 167.000], ["M9", 38.580, 171.000], ["M9", 38.580, 175.000], ["M9", 38.580, 179.000], ["M9", 38.580, 183.000], ["M9", 38.580, 217.000], ["M9", 38.580, 221.000], ["M9", 38.580, 225.000], ["M9", 38.580, 229.000], ["M9", 38.580, 233.000], ["M9", 38.580, 267.000], ["M9", 38.580, 271.000], ["M9", 38.580, 275.000], ["M9", 38.580, 279.000], ["M9", 38.580, 283.000], ["M9", 38.580, 317.000], ["M9", 38.580, 321.000], ["M9", 38.580, 325.000], ["M9", 38.580, 329.000], ["M9", 38.580, 333.000], ["M9", 38.580, 367.000], ["M9", 38.580, 371.000], ["M9", 38.580, 375.000], ["M9", 38.580, 379.000], ["M9", 38.580, 383.000], ["M9", 38.580, 417.000], ["M9", 38.580, 421.000], ["M9", 38.580, 425.000], ["M9", 38.580, 429.000], ["M9", 38.580, 433.000], ["M9", 38.580, 467.000], ["M9", 38.580, 471.000], ["M9", 38.580, 475.000], ["M9", 38.580, 479.000], ["M9", 38.580, 483.000], ["M9", 38.580, 517.000], ["M9", 38.580, 521.000], ["M9", 38.580, 525.000], ["M9", 38.580, 529.000], ["M9", 38.580, 533.000], ["M9", 38.580, 567.000], ["M9", 38.580, 571.000], ["M9", 38.580, 575.000], ["M9", 38.580, 579.000], ["M9", 38.580, 583.000], ["M9", 38.580, 617.000], ["M9", 38.580, 621.000], ["M9", 38.580, 625.000], ["M9", 38.580, 629.000], ["M9", 88.580, 17.000], ["M9", 88.580, 21.000], ["M9", 88.580, 25.000], ["M9", 88.580, 29.000], ["M9", 88.580, 33.000], ["M9", 88.580, 67.000], ["M9", 88.580, 71.000], ["M9", 88.580, 75.000], ["M9", 88.580, 79.000], ["M9", 88.580, 83.000], ["M9", 88.580, 117.000], ["M9", 88.580, 121.000], ["M9", 88.580, 125.000], ["M9", 88.580, 129.000], ["M9", 88.580, 133.000], ["M9", 88.580, 167.000], ["M9", 88.580, 171.000], ["M9", 88.580, 175.000], ["M9", 88.580, 179.000], ["M9", 88.580, 183.000], ["M9", 88.580, 217.000], ["M9", 88.580, 221.000], ["M9", 88.580, 225.000], ["M9", 88.580, 229.000], ["M9", 88.580, 233.000], ["M9", 88.580, 267.000], ["M9", 88.580, 271.000], ["M9", 88.580, 275.000], ["M9", 88.580, 279.000], ["M9", 88.580, 283.000], ["M9", 88.580, 317.000], ["M9", 88.580, 321.000], ["M9", 88.580, 325.000], ["M9", 88.580, 329.000], ["M9", 88.580, 333.000], ["M9", 88.580, 367.000], ["M9", 88.580, 371.000], ["M9", 88.580, 375.000], ["M9", 88.580, 379.000], ["M9", 88.580, 383.000], ["M9", 88.580, 417.000], ["M9", 88.580, 421.000], ["M9", 88.580, 425.000], ["M9", 88.580, 429.000], ["M9", 88.580, 433.000], ["M9", 88.580, 467.000], ["M9", 88.580, 471.000], ["M9", 88.580, 475.000], ["M9", 88.580, 479.000], ["M9", 88.580, 483.000], ["M9", 88.580, 517.000], ["M9", 88.580, 521.000], ["M9", 88.580, 525.000], ["M9", 88.580, 529.000], ["M9", 88.580, 533.000], ["M9", 88.580, 567.000], ["M9", 88.580, 571.000], ["M9", 88.580, 575.000], ["M9", 88.580, 579.000], ["M9", 88.580, 583.000], ["M9", 88.580, 617.000], ["M9", 88.580, 621.000], ["M9", 88.580, 625.000], ["M9", 88.580, 629.000], ["M9", 138.580, 17.000], ["M9", 138.580, 21.000], ["M9", 138.580, 25.000], ["M9", 138.580, 29.000], ["M9", 138.580, 33.000], ["M9", 138.580, 67.000], ["M9", 138.580, 71.000], ["M9", 138.580, 75.000], ["M9", 138.580, 79.000], ["M9", 138.580, 83.000], ["M9", 138.580, 117.000], ["M9", 138.580, 121.000], ["M9", 138.580, 125.000], ["M9", 138.580, 129.000], ["M9", 138.580, 133.000], ["M9", 138.580, 167.000], ["M9", 138.580, 171.000], ["M9", 138.580, 175.000], ["M9", 138.580, 179.000], ["M9", 138.580, 183.000], ["M9", 138.580, 217.000], ["M9", 138.580, 221.000], ["M9", 138.580, 225.000], ["M9", 138.580, 229.000], ["M9", 138.580, 233.000], ["M9", 138.580, 267.000], ["M9", 138.580, 271.000], ["M9", 138.580, 275.000], ["M9", 138.580, 279.000], ["M9", 138.580, 283.000], ["M9", 138.580, 317.000], ["M9", 138.580, 321.000], ["M9", 138.580, 325.000], ["M9", 138.580, 329.000], ["M9", 138.580, 333.000], ["M9", 138.580, 367.000], ["M9", 138.580, 371.000], ["M9", 138.580, 375.000], ["M9", 138.580, 379.000], ["M9", 138.580, 383.000], ["M9", 138.580, 417.000], ["M9", 138.580, 421.000], ["M9", 138.580, 425.000], ["M9", 138.580, 429.000], ["M9", 138.580, 433.000], ["M9", 138.580, 467.000], ["M9", 138.580, 471.000], ["M9", 138.580, 475.000], ["M9", 138.580, 479.000], ["M9", 138.580, 483.000], ["M9", 138.580, 517.000], ["M9", 138.580, 521.000], ["M9", 138.580, 525.000], ["M9", 138.580, 529.000], ["M9", 138.580, 533.000], ["M9", 138.580, 567.000], ["M9", 138.580, 571.000], ["M9", 138.580, 575.000], ["M9", 138.580, 579.000], ["M9", 138.580, 583.000], ["M9", 138.580, 617.000], ["M9", 138.580, 621.000], ["M9", 138.580, 625.000], ["M9", 138.580, 629.000], ["M9", 188.580, 17.000], ["M9", 188.580, 21.000], ["M9", 188.580, 25.000], ["M9", 188.580, 29.000], ["M9", 188.580, 33.000], ["M9", 188.580, 67.000], ["M9", 188.580, 71.000], ["M9", 188.580, 75.000], ["M9", 188.580, 79.000], ["M9", 188.580, 83.000], ["M9", 188.580, 117.000], ["M9", 188.580, 121.000], ["M9", 188.580, 125.000], ["M9", 188.580, 129.000], ["M9", 188.580, 133.000], ["M9", 188.580, 167.000], ["M9", 188.580, 171.000], ["M9", 188.580, 175.000], ["M9", 188.580, 179.000], ["M9", 188.580, 183.000], ["M9", 188.580, 217.000], ["M9", 188.580, 221.000], ["M9", 188.580, 225.000], ["M9", 188.580, 229.000], ["M9", 188.580, 233.000], ["M9", 188.580, 267.000], ["M9", 188.580, 271.000], ["M9", 188.580, 275.000], ["M9", 188.580, 279.000], ["M9", 188.580, 283.000], ["M9", 188.580, 317.000], ["M9", 188.580, 321.000], ["M9", 188.580, 325.000], ["M9", 188.580, 329.000], ["M9", 188.580, 333.000], ["M9", 188.580, 367.000], ["M9", 188.580, 371.000], ["M9", 188.580, 375.000], ["M9", 188.580, 379.000], ["M9", 188.580, 383.000], ["M9", 188.580, 417.000], ["M9", 188.580, 421.000], ["M9", 188.580, 425.000], ["M9", 188.580, 429.000], ["M9", 188.580, 433.000], ["M9", 188.580, 467.000], ["M9", 188.580, 471.000], ["M9", 188.580, 475.000], ["M9", 188.580, 479.000], ["M9", 188.580, 483.000], ["M9", 188.580, 517.000], ["M9", 188.580, 521.000], ["M9", 188.580, 525.000], ["M9", 188.580, 529.000], ["M9", 188.580, 533.000], ["M9", 188.580, 567.000], ["M9", 188.580, 571.000], ["M9", 188.580, 575.000], ["M9", 188.580, 579.000], ["M9", 188.580, 583.000], ["M9", 188.580, 617.000], ["M9", 188.580, 621.000], ["M9", 188.580, 625.000], ["M9", 188.580, 629.000], ["M9", 238.580, 17.000], ["M9", 238.580, 21.000], ["M9", 238.580, 25.000], ["M9", 238.580, 29.000], ["M9", 238.580, 33.000], ["M9", 238.580, 67.000], ["M9", 238.580, 71.000], ["M9", 238.580, 75.000], ["M9", 238.580, 79.000], ["M9", 238.580, 83.000], ["M9", 238.580, 117.000], ["M9", 238.580, 121.000], ["M9", 238.580, 125.000], ["M9", 238.580, 129.000], ["M9", 238.580, 133.000], ["M9", 238.580, 167.000], ["M9", 238.580, 171.000], ["M9", 238.580, 175.000], ["M9", 238.580, 179.000], ["M9", 238.580, 183.000], ["M9", 238.580, 217.000], ["M9", 238.580, 221.000], ["M9", 238.580, 225.000], ["M9", 238.580, 229.000], ["M9", 238.580, 233.000], ["M9", 238.580, 267.000], ["M9", 238.580, 271.000], ["M9", 238.580, 275.000], ["M9", 238.580, 279.000], ["M9", 238.580, 283.000], ["M9", 238.580, 317.000], ["M9", 238.580, 321.000], ["M9", 238.580, 325.000], ["M9", 238.580, 329.000], ["M9", 238.580, 333.000], ["M9", 238.580, 367.000], ["M9", 238.580, 371.000], ["M9", 238.580, 375.000], ["M9", 238.580, 379.000], ["M9", 238.580, 383.000], ["M9", 238.580, 417.000], ["M9", 238.580, 421.000], ["M9", 238.580, 425.000], ["M9", 238.580, 429.000], ["M9", 238.580, 433.000], ["M9", 238.580, 467.000], ["M9", 238.580, 471.000], ["M9", 238.580, 475.000], ["M9", 238.580, 479.000], ["M9", 238.580, 483.000], ["M9", 238.580, 517.000], ["M9", 238.580, 521.000], ["M9", 238.580, 525.000], ["M9", 238.580, 529.000], ["M9", 238.580, 533.000], ["M9", 238.580, 567.000], ["M9", 238.580, 571.000], ["M9", 238.580, 575.000], ["M9", 238.580, 579.000], ["M9", 238.580, 583.000], ["M9", 238.580, 617.000], ["M9", 238.580, 621.000], ["M9", 238.580, 625.000], ["M9", 238.580, 629.000], ["M9", 288.580, 17.000], ["M9", 288.580, 21.000], ["M9", 288.580, 25.000], ["M9", 288.580, 29.000], ["M9", 288.580, 33.000], ["M9", 288.580, 67.000], ["M9", 288.580, 71.000], ["M9", 288.580, 75.000], ["M9", 288.580, 79.000], ["M9", 288.580, 83.000], ["M9", 288.580, 117.000], ["M9", 288.580, 121.000], ["M9", 288.580, 125.000], ["M9", 288.580, 129.000], ["M9", 288.580, 133.000], ["M9", 288.580, 167.000], ["M9", 288.580, 171.000], ["M9", 288.580, 175.000], ["M9", 288.580, 179.000], ["M9", 288.580, 183.000], ["M9", 288.580, 217.000], ["M9", 288.580, 221.000], ["M9", 288.580, 225.000], ["M9", 288.580, 229.000], ["M9", 288.580, 233.000], ["M9", 288.580, 267.000], ["M9", 288.580, 271.000], ["M9", 288.580, 275.000], ["M9", 288.580, 279.000], ["M9", 288.580, 283.000], ["M9", 288.580, 317.000], ["M9", 288.580, 321.000], ["M9", 288.580, 325.000], ["M9", 288.580, 329.000], ["M9", 288.580, 333.000], ["M9", 288.580, 367.000], ["M9", 288.580, 371.000], ["M9", 288.580, 375.000], ["M9", 288.580, 379.000], ["M9", 288.580, 383.000], ["M9", 288.580, 417.000], ["M9", 288.580, 421.000], ["M9", 288.580, 425.000], ["M9", 288.580, 429.000], ["M9", 288.580, 433.000], ["M9", 288.580, 467.000], ["M9", 288.580, 471.000], ["M9", 288.580, 475.000], ["M9", 288.580, 479.000], ["M9", 288.580, 483.000], ["M9", 288.580, 517.000], ["M9", 288.580, 521.000], ["M9", 288.580, 525.000], ["M9", 288.580, 529.000], ["M9", 288.580, 533.000], ["M9", 288.580, 567.000], ["M9", 288.580, 571.000], ["M9", 288.580, 575.000], ["M9", 288.580, 579.000], ["M9", 288.580, 583.000], ["M9", 288.580, 617.000], ["M9", 288.580, 621.000], ["M9", 288.580, 625.000], ["M9", 288.580, 629.000], ["M9", 338.580, 17.000], ["M9", 338.580, 21.000], ["M9", 338.580, 25.000], ["M9", 338.580, 29.000], ["M9", 338.580, 33.000], ["M9", 338.580, 67.000], ["M9", 338.580, 71.000], ["M9", 338.580, 75.000], ["M9", 338.580, 79.000], ["M9", 338.580, 83.000], ["M9", 338.580, 117.000], ["M9", 338.580, 121.000], ["M9", 338.580, 125.000], ["M9", 338.580, 129.000], ["M9", 338.580, 133.000], ["M9", 338.580, 167.000], ["M9", 338.580, 171.000], ["M9", 338.580, 175.000], ["M9", 338.580, 179.000], ["M9", 338.580, 183.000], ["M9", 338.580, 217.000], ["M9", 338.580, 221.000], ["M9", 338.580, 225.000], ["M9", 338.580, 229.000], ["M9", 338.580, 233.000], ["M9", 338.580, 267.000], ["M9", 338.580, 271.000], ["M9", 338.580, 275.000], ["M9", 338.580, 279.000], ["M9", 338.580, 283.000], ["M9", 338.580, 317.000], ["M9", 338.580, 321.000], ["M9", 338.580, 325.000], ["M9", 338.580, 329.000], ["M9", 338.580, 333.000], ["M9", 338.580, 367.000], ["M9", 338.580, 371.000], ["M9", 338.580, 375.000], ["M9", 338.580, 379.000], ["M9", 338.580, 383.000], ["M9", 338.580, 417.000], ["M9", 338.580, 421.000], ["M9", 338.580, 425.000], ["M9", 338.580, 429.000], ["M9", 338.580, 433.000], ["M9", 338.580, 467.000], ["M9", 338.580, 471.000], ["M9", 338.580, 475.000], ["M9", 338.580, 479.000], ["M9", 338.580, 483.000], ["M9", 338.580, 517.000], ["M9", 338.580, 521.000], ["M9", 338.580, 525.000], ["M9", 338.580, 529.000], ["M9", 338.580, 533.000], ["M9", 338.580, 567.000], ["M9", 338.580, 571.000], ["M9", 338.580, 575.000], ["M9", 338.580, 579.000], ["M9", 338.580, 583.000], ["M9", 338.580, 617.000], ["M9", 338.580, 621.000], ["M9", 338.580, 625.000], ["M9", 338.580, 629.000], ["M9", 388.580, 17.000], ["M9", 388.580, 21.000], ["M9", 388.580, 25.000], ["M9", 388.580, 29.000], ["M9", 388.580, 33.000], ["M9", 388.580, 67.000], ["M9", 388.580, 71.000], ["M9", 388.580, 75.000], ["M9", 388.580, 79.000], ["M9", 388.580, 83.000], ["M9", 388.580, 117.000], ["M9", 388.580, 121.000], ["M9", 388.580, 125.000], ["M9", 388.580, 129.000], ["M9", 388.580, 133.000], ["M9", 388.580, 167.000], ["M9", 388.580, 171.000], ["M9", 388.580, 175.000], ["M9", 388.580, 179.000], ["M9", 388.580, 183.000], ["M9", 388.580, 217.000], ["M9", 388.580, 221.000], ["M9", 388.580, 225.000], ["M9", 388.580, 229.000], ["M9", 388.580, 233.000], ["M9", 388.580, 267.000], ["M9", 388.580, 271.000], ["M9", 388.580, 275.000], ["M9", 388.580, 279.000], ["M9", 388.580, 283.000], ["M9", 388.580, 317.000], ["M9", 388.580, 321.000], ["M9", 388.580, 325.000], ["M9", 388.580, 329.000], ["M9", 388.580, 333.000], ["M9", 388.580, 367.000], ["M9", 388.580, 371.000], ["M9", 388.580, 375.000], ["M9", 388.580, 379.000], ["M9", 388.580, 383.000], ["M9", 388.580, 417.000], ["M9", 388.580, 421.000], ["M9", 388.580, 425.000], ["M9", 388.580, 429.000], ["M9", 388.580, 433.000], ["M9", 388.580, 467.000], ["M9", 388.580, 471.000], ["M9", 388.580, 475.000], ["M9", 388.580, 479.000], ["M9", 388.580, 483.000], ["M9", 388.580, 517.000], ["M9", 388.580, 521.000], ["M9", 388.580, 525.000], ["M9", 388.580, 529.000], ["M9", 388.580, 533.000], ["M9", 388.580, 567.000], ["M9", 388.580, 571.000], ["M9", 388.580, 575.000], ["M9", 388.580, 579.000], ["M9", 388.580, 583.000], ["M9", 388.580, 617.000], ["M9", 388.580, 621.000], ["M9", 388.580, 625.000], ["M9", 388.580, 629.000]]
sources.VSS = [["M9", 13.580, 42.000], ["M9", 13.580, 46.000], ["M9", 13.580, 50.000], ["M9", 13.580, 54.000], ["M9", 13.580, 58.000], ["M9", 13.580, 92.000], ["M9", 13.580, 96.000], ["M9", 13.580, 100.000], ["M9", 13.580, 104.000], ["M9", 13.580, 108.000], ["M9", 13.580, 142.000], ["M9", 13.580, 146.000], ["M9", 13.580, 150.000], ["M9", 13.580, 154.000], ["M9", 13.580, 158.000], ["M9", 13.580, 192.000], ["M9", 13.580, 196.000], ["M9", 13.580, 200.000], ["M9", 13.580, 204.000], ["M9", 13.580, 208.000], ["M9", 13.580, 242.000], ["M9", 13.580, 246.000], ["M9", 13.580, 250.000], ["M9", 13.580, 254.000], ["M9", 13.580, 258.000], ["M9", 13.580, 292.000], ["M9", 13.580, 296.000], ["M9", 13.580, 300.000], ["M9", 13.580, 304.000], ["M9", 13.580, 308.000], ["M9", 13.580, 342.000], ["M9", 13.580, 346.000], ["M9", 13.580, 350.000], ["M9", 13.580, 354.000], ["M9", 13.580, 358.000], ["M9", 13.580, 392.000], ["M9", 13.580, 396.000], ["M9", 13.580, 400.000], ["M9", 13.580, 404.000], ["M9", 13.580, 408.000], ["M9", 13.580, 442.000], ["M9", 13.580, 446.000], ["M9", 13.580, 450.000], ["M9", 13.580, 454.000], ["M9", 13.580, 458.000], ["M9", 13.580, 492.000], ["M9", 13.580, 496.000], ["M9", 13.580, 500.000], ["M9", 13.580, 504.000], ["M9", 13.580, 508.000], ["M9", 13.580, 542.000], ["M9", 13.580, 546.000], ["M9", 13.580, 550.000], ["M9", 13.580, 554.000], ["M9", 13.580, 558.000], ["M9", 13.580, 592.000], ["M9", 13.580, 596.000], ["M9", 13.580, 600.000], ["M9", 13.580, 604.000], ["M9", 13.580, 608.000], ["M9", 63.580, 42.000], ["M9", 63.580, 46.000], ["M9", 63.580, 50.000], ["M9", 63.580, 54.000], ["M9", 63.580, 58.000], ["M9", 63.580, 92.000], ["M9", 63.580, 96.000], ["M9", 63.580, 100.000], ["M9", 63.580, 104.000], ["M9", 63.580, 108.000], ["M9", 63.580, 142.000], ["M9", 63.580, 146.000], ["M9", 63.580, 150.000], ["M9", 63.580, 154.000], ["M9", 63.580, 158.000], ["M9", 63.580, 192.000], ["M9", 63.580, 196.000], ["M9", 63.580, 200.000], ["M9", 63.580, 204.000], ["M9", 63.580, 208.000], ["M9", 63.580, 242.000], ["M9", 63.580, 246.000], ["M9", 63.580, 250.000], ["M9", 63.580, 254.000], ["M9", 63.580, 258.000], ["M9", 63.580, 292.000], ["M9", 63.580, 296.000], ["M9", 63.580, 300.000], ["M9", 63.580, 304.000], ["M9", 63.580, 308.000], ["M9", 63.580, 342.000], ["M9", 63.580, 346.000], ["M9", 63.580, 350.000], ["M9", 63.580, 354.000], ["M9", 63.580, 358.000], ["M9", 63.580, 392.000], ["M9", 63.580, 396.000], ["M9", 63.580, 400.000], ["M9", 63.580, 404.000], ["M9", 63.580, 408.000], ["M9", 63.580, 442.000], ["M9", 63.580, 446.000], ["M9", 63.580, 450.000], ["M9", 63.580, 454.000], ["M9", 63.580, 458.000], ["M9", 63.580, 492.000], ["M9", 63.580, 496.000], ["M9", 63.580, 500.000], ["M9", 63.580, 504.000], ["M9", 63.580, 508.000], ["M9", 63.580, 542.000], ["M9", 63.580, 546.000], ["M9", 63.580, 550.000], ["M9", 63.580, 554.000], ["M9", 63.580, 558.000], ["M9", 63.580, 592.000], ["M9", 63.580, 596.000], ["M9", 63.580, 600.000], ["M9", 63.580, 604.000], ["M9", 63.580, 608.000], ["M9", 113.580, 42.000], ["M9", 113.580, 46.000], ["M9", 113.580, 50.000], ["M9", 113.580, 54.000], ["M9", 113.580, 58.000], ["M9", 113.580, 92.000], ["M9", 113.580, 96.000], ["M9", 113.580, 100.000], ["M9", 113.580, 104.000], ["M9", 113.580, 108.000], ["M9", 113.580, 142.000], ["M9", 113.580, 146.000], ["M9", 113.580, 150.000], ["M9", 113.580, 154.000], ["M9", 113.580, 158.000], ["M9", 113.580, 192.000], ["M9", 113.580, 196.000], ["M9", 113.580, 200.000], ["M9", 113.580, 204.000], ["M9", 113.580, 208.000], ["M9", 113.580, 242.000], ["M9", 113.580, 246.000], ["M9", 113.580, 250.000], ["M9", 113.580, 254.000], ["M9", 113.580, 258.000], ["M9", 113.580, 292.000], ["M9", 113.580, 296.000], ["M9", 113.580, 300.000], ["M9", 113.580, 304.000], ["M9", 113.580, 308.000], ["M9", 113.580, 342.000], ["M9", 113.580, 346.000], ["M9", 113.580, 350.000], ["M9", 113.580, 354.000], ["M9", 113.580, 358.000], ["M9", 113.580, 392.000], ["M9", 113.580, 396.000], ["M9", 113.580, 400.000], ["M9", 113.580, 404.000], ["M9", 113.580, 408.000], ["M9", 113.580, 442.000], ["M9", 113.580, 446.000], ["M9", 113.580, 450.000], ["M9", 113.580, 454.000], ["M9", 113.580, 458.000], ["M9", 113.580, 492.000], ["M9", 113.580, 496.000], ["M9", 113.580, 500.000], ["M9", 113.580, 504.000], ["M9", 113.580, 508.000], ["M9", 113.580, 542.000], ["M9", 113.580, 546.000], ["M9", 113.580, 550.000], ["M9", 113.580, 554.000], ["M9", 113.580, 558.000], ["M9", 113.580, 592.000], ["M9", 113.580, 596.000], ["M9", 113.580, 600.000], ["M9", 113.580, 604.000], ["M9", 113.580, 608.000], ["M9", 163.580, 42.000], ["M9", 163.580, 46.000], ["M9", 163.580, 50.000], ["M9", 163.580, 54.000], ["M9", 163.580, 58.000], ["M9", 163.580, 92.000], ["M9", 163.580, 96.000], ["M9", 163.580, 100.000], ["M9", 163.580, 104.000], ["M9", 163.580, 108.000], ["M9", 163.580, 142.000], ["M9", 163.580, 146.000], ["M9", 163.580, 150.000], ["M9", 163.580, 154.000], ["M9", 163.580, 158.000], ["M9", 163.580, 192.000], ["M9", 163.580, 196.000], ["M9", 163.580, 200.000], ["M9", 163.580, 204.000], ["M9", 163.580, 208.000], ["M9", 163.580, 242.000], ["M9", 163.580, 246.000], ["M9", 163.580, 250.000], ["M9", 163.580, 254.000], ["M9", 163.580, 258.000], ["M9", 163.580, 292.000], ["M9", 163.580, 296.000], ["M9", 163.580, 300.000], ["M9", 163.580, 304.000], ["M9", 163.580, 308.000], ["M9", 163.580, 342.000], ["M9", 163.580, 346.000], ["M9", 163.580, 350.000], ["M9", 163.580, 354.000], ["M9", 163.580, 358.000], ["M9", 163.580, 392.000], ["M9", 163.580, 396.000], ["M9", 163.580, 400.000], ["M9", 163.580, 404.000], ["M9", 163.580, 408.000], ["M9", 163.580, 442.000], ["M9", 163.580, 446.000], ["M9", 163.580, 450.000], ["M9", 163.580, 454.000], ["M9", 163.580, 458.000], ["M9", 163.580, 492.000], ["M9", 163.580, 496.000], ["M9", 163.580, 500.000], ["M9", 163.580, 504.000], ["M9", 163.580, 508.000], ["M9", 163.580, 542.000], ["M9", 163.580, 546.000], ["M9", 163.580, 550.000], ["M9", 163.580, 554.000], ["M9", 163.580, 558.000], ["M9", 163.580, 592.000], ["M9", 163.580, 596.000], ["M9", 163.580, 600.000], ["M9", 163.580, 604.000], ["M9", 163.580, 608.000], ["M9", 213.580, 42.000], ["M9", 213.580, 46.000], ["M9", 213.580, 50.000], ["M9", 213.580, 54.000], ["M9", 213.580, 58.000], ["M9", 213.580, 92.000], ["M9", 213.580, 96.000], ["M9", 213.580, 100.000], ["M9", 213.580, 104.000], ["M9", 213.580, 108.000], ["M9", 213.580, 142.000], ["M9", 213.580, 146.000], ["M9", 213.580, 150.000], ["M9", 213.580, 154.000], ["M9", 213.580, 158.000], ["M9", 213.580, 192.000], ["M9", 213.580, 196.000], ["M9", 213.580, 200.000], ["M9", 213.580, 204.000], ["M9", 213.580, 208.000], ["M9", 213.580, 242.000], ["M9", 213.580, 246.000], ["M9", 213.580, 250.000], ["M9", 213.580, 254.000], ["M9", 213.580, 258.000], ["M9", 213.580, 292.000], ["M9", 213.580, 296.000], ["M9", 213.580, 300.000], ["M9", 213.580, 304.000], ["M9", 213.580, 308.000], ["M9", 213.580, 342.000], ["M9", 213.580, 346.000], ["M9", 213.580, 350.000], ["M9", 213.580, 354.000], ["M9", 213.580, 358.000], ["M9", 213.580, 392.000], ["M9", 213.580, 396.000], ["M9", 213.580, 400.000], ["M9", 213.580, 404.000], ["M9", 213.580, 408.000], ["M9", 213.580, 442.000], ["M9", 213.580, 446.000], ["M9", 213.580, 450.000], ["M9", 213.580, 454.000], ["M9", 213.580, 458.000], ["M9", 213.580, 492.000], ["M9", 213.580, 496.000], ["M9", 213.580, 500.000], ["M9", 213.580, 504.000], ["M9", 213.580, 508.000], ["M9", 213.580, 542.000], ["M9", 213.580, 546.000], ["M9", 213.580, 550.000], ["M9", 213.580, 554.000], ["M9", 213.580, 558.000], ["M9", 213.580, 592.000], ["M9", 213.580, 596.000], ["M9", 213.580, 600.000], ["M9", 213.580, 604.000], ["M9", 213.580, 608.000], ["M9", 263.580, 42.000], ["M9", 263.580, 46.000], ["M9", 263.580, 50.000], ["M9", 263.580, 54.000], ["M9", 263.580, 58.000], ["M9", 263.580, 92.000], ["M9", 263.580, 96.000], ["M9", 263.580, 100.000], ["M9", 263.580, 104.000], ["M9", 263.580, 108.000], ["M9", 263.580, 142.000], ["M9", 263.580, 146.000], ["M9", 263.580, 150.000], ["M9", 263.580, 154.000], ["M9", 263.580, 158.000], ["M9", 263.580, 192.000], ["M9", 263.580, 196.000], ["M9", 263.580, 200.000], ["M9", 263.580, 204.000], ["M9", 263.580, 208.000], ["M9", 263.580, 242.000], ["M9", 263.580, 246.000], ["M9", 263.580, 250.000], ["M9", 263.580, 254.000], ["M9", 263.580, 258.000], ["M9", 263.580, 292.000], ["M9", 263.580, 296.000], ["M9", 263.580, 300.000], ["M9", 263.580, 304.000], ["M9", 263.580, 308.000], ["M9", 263.580, 342.000], ["M9", 263.580, 346.000], ["M9", 263.580, 350.000], ["M9", 263.580, 354.000], ["M9", 263.580, 358.000], ["M9", 263.580, 392.000], ["M9", 263.580, 396.000], ["M9", 263.580, 400.000], ["M9", 263.580, 404.000], ["M9", 263.580, 408.000], ["M9", 263.580, 442.000], ["M9", 263.580, 446.000], ["M9", 263.580, 450.000], ["M9", 263.580, 454.000], ["M9", 263.580, 458.000], ["M9", 263.580, 492.000], ["M9", 263.580, 496.000], ["M9", 263.580, 500.000], ["M9", 263.580, 504.000], ["M9", 263.580, 508.000], ["M9", 263.580, 542.000], ["M9", 263.580, 546.000], ["M9", 263.580, 550.000], ["M9", 263.580, 554.000], ["M9", 263.580, 558.000], ["M9", 263.580, 592.000], ["M9", 263.580, 596.000], ["M9", 263.580, 600.000], ["M9", 263.580, 604.000], ["M9", 263.580, 608.000], ["M9", 313.580, 42.000], ["M9", 313.580, 46.000], ["M9", 313.580, 50.000], ["M9", 313.580, 54.000], ["M9", 313.580, 58.000], ["M9", 313.580, 92.000], ["M9", 313.580, 96.000], ["M9", 313.580, 100.000], ["M9", 313.580, 104.000], ["M9", 313.580, 108.000], ["M9", 313.580, 142.000], ["M9", 313.580, 146.000], ["M9", 313.580, 150.000], ["M9", 313.580, 154.000], ["M9", 313.580, 158.000], ["M9", 313.580, 192.000], ["M9", 313.580, 196.000], ["M9", 313.580, 200.000], ["M9", 313.580, 204.000], ["M9", 313.580, 208.000], ["M9", 313.580, 242.000], ["M9", 313.580, 246.000], ["M9", 313.580, 250.000], ["M9", 313.580, 254.000], ["M9", 313.580, 258.000], ["M9", 313.580, 292.000], ["M9", 313.580, 296.000], ["M9", 313.580, 300.000], ["M9", 313.580, 304.000], ["M9", 313.580, 308.000], ["M9", 313.580, 342.000], ["M9", 313.580, 346.000], ["M9", 313.580, 350.000], ["M9", 313.580, 354.000], ["M9", 313.580, 358.000], ["M9", 313.580, 392.000], ["M9", 313.580, 396.000], ["M9", 313.580, 400.000], ["M9", 313.580, 404.000], ["M9", 313.580, 408.000], ["M9", 313.580, 442.000], ["M9", 313.580, 446.000], ["M9", 313.580, 450.000], ["M9", 313.580, 454.000], ["M9", 313.580, 458.000], ["M9", 313.580, 492.000], ["M9", 313.580, 496.000], ["M9", 313.580, 500.000], ["M9", 313.580, 504.000], ["M9", 313.580, 508.000], ["M9", 313.580, 542.000], ["M9", 313.580, 546.000], ["M9", 313.580, 550.000], ["M9", 313.580, 554.000], ["M9", 313.580, 558.000], ["M9", 313.580, 592.000], ["M9", 313.580, 596.000], ["M9", 313.580, 600.000], ["M9", 313.580, 604.000], ["M9", 313.580, 608.000], ["M9", 363.580, 42.000], ["M9", 363.580, 46.000], ["M9", 363.580, 50.000], ["M9", 363.580, 54.000], ["M9", 363.580, 58.000], ["M9", 363.580, 92.000], ["M9", 363.580, 96.000], ["M9", 363.580, 100.000], ["M9", 363.580, 104.000], ["M9", 363.580, 108.000], ["M9", 363.580, 142.000], ["M9", 363.580, 146.000], ["M9", 363.580, 150.000], ["M9", 363.580, 154.000], ["M9", 363.580, 158.000], ["M9", 363.580, 192.000], ["M9", 363.580, 196.000], ["M9", 363.580, 200.000], ["M9", 363.580, 204.000], ["M9", 363.580, 208.000], ["M9", 363.580, 242.000], ["M9", 363.580, 246.000], ["M9", 363.580, 250.000], ["M9", 363.580, 254.000], ["M9", 363.580, 258.000], ["M9", 363.580, 292.000], ["M9", 363.580, 296.000], ["M9", 363.580, 300.000], ["M9", 363.580, 304.000], ["M9", 363.580, 308.000], ["M9", 363.580, 342.000], ["M9", 363.580, 346.000], ["M9", 363.580, 350.000], ["M9", 363.580, 354.000], ["M9", 363.580, 358.000], ["M9", 363.580, 392.000], ["M9", 363.580, 396.000], ["M9", 363.580, 400.000], ["M9", 363.580, 404.000], ["M9", 363.580, 408.000], ["M9", 363.580, 442.000], ["M9", 363.580, 446.000], ["M9", 363.580, 450.000], ["M9", 363.580, 454.000], ["M9", 363.580, 458.000], ["M9", 363.580, 492.000], ["M9", 363.580, 496.000], ["M9", 363.580, 500.000], ["M9", 363.580, 504.000], ["M9", 363.580, 508.000], ["M9", 363.580, 542.000], ["M9", 363.580, 546.000], ["M9", 363.580, 550.000], ["M9", 363.580, 554.000], ["M9", 363.580, 558.000], ["M9", 363.580, 592.000], ["M9", 363.580, 596.000], ["M9", 363.580, 600.000], ["M9", 363.580, 604.000], ["M9", 363.580, 608.000]]
