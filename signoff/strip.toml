# outline frozen at RTL freeze: die 307.584 x 78.570 um (core 305.424 x 76.410 um)
[[goal]]
figure = "die_area_um2"
min = 24160
max = 24175

# feed points under the micro-bumps of the strip, as the power grid stage lists them (power_sources.toml
# beside its database)
[power]
sources.VDD = [["M9", 10.080, 20.880], ["M9", 10.080, 15.480], ["M9", 10.080, 10.080], ["M9", 4.680, 20.880], ["M9", 4.680, 15.480], ["M9", 4.680, 10.080], ["M9", 107.280, 20.880], ["M9", 107.280, 15.480], ["M9", 107.280, 10.080], ["M9", 101.880, 20.880], ["M9", 101.880, 15.480], ["M9", 101.880, 10.080], ["M9", 96.480, 20.880], ["M9", 96.480, 15.480], ["M9", 96.480, 10.080], ["M9", 209.880, 20.880], ["M9", 209.880, 15.480], ["M9", 209.880, 10.080], ["M9", 204.480, 20.880], ["M9", 204.480, 15.480], ["M9", 204.480, 10.080], ["M9", 199.080, 20.880], ["M9", 199.080, 15.480], ["M9", 199.080, 10.080], ["M9", 301.680, 20.880], ["M9", 301.680, 15.480], ["M9", 301.680, 10.080], ["M9", 296.280, 20.880], ["M9", 296.280, 15.480], ["M9", 296.280, 10.080], ["M9", 58.680, 69.480], ["M9", 58.680, 64.080], ["M9", 58.680, 58.680], ["M9", 53.280, 69.480], ["M9", 53.280, 64.080], ["M9", 53.280, 58.680], ["M9", 47.880, 69.480], ["M9", 47.880, 64.080], ["M9", 47.880, 58.680], ["M9", 161.280, 69.480], ["M9", 161.280, 64.080], ["M9", 161.280, 58.680], ["M9", 155.880, 69.480], ["M9", 155.880, 64.080], ["M9", 155.880, 58.680], ["M9", 150.480, 69.480], ["M9", 150.480, 64.080], ["M9", 150.480, 58.680], ["M9", 258.480, 69.480], ["M9", 258.480, 64.080], ["M9", 258.480, 58.680], ["M9", 253.080, 69.480], ["M9", 253.080, 64.080], ["M9", 253.080, 58.680], ["M9", 247.680, 69.480], ["M9", 247.680, 64.080], ["M9", 247.680, 58.680]]
sources.VSS = [["M9", 61.480, 18.280], ["M9", 61.480, 12.880], ["M9", 61.480, 7.480], ["M9", 56.080, 18.280], ["M9", 56.080, 12.880], ["M9", 56.080, 7.480], ["M9", 50.680, 18.280], ["M9", 50.680, 12.880], ["M9", 50.680, 7.480], ["M9", 158.680, 18.280], ["M9", 158.680, 12.880], ["M9", 158.680, 7.480], ["M9", 153.280, 18.280], ["M9", 153.280, 12.880], ["M9", 153.280, 7.480], ["M9", 147.880, 18.280], ["M9", 147.880, 12.880], ["M9", 147.880, 7.480], ["M9", 261.280, 18.280], ["M9", 261.280, 12.880], ["M9", 261.280, 7.480], ["M9", 255.880, 18.280], ["M9", 255.880, 12.880], ["M9", 255.880, 7.480], ["M9", 250.480, 18.280], ["M9", 250.480, 12.880], ["M9", 250.480, 7.480], ["M9", 7.480, 72.280], ["M9", 7.480, 66.880], ["M9", 7.480, 61.480], ["M9", 2.080, 72.280], ["M9", 2.080, 66.880], ["M9", 2.080, 61.480], ["M9", 110.080, 72.280], ["M9", 110.080, 66.880], ["M9", 110.080, 61.480], ["M9", 104.680, 72.280], ["M9", 104.680, 66.880], ["M9", 104.680, 61.480], ["M9", 99.280, 72.280], ["M9", 99.280, 66.880], ["M9", 99.280, 61.480], ["M9", 207.280, 72.280], ["M9", 207.280, 66.880], ["M9", 207.280, 61.480], ["M9", 201.880, 72.280], ["M9", 201.880, 66.880], ["M9", 201.880, 61.480], ["M9", 196.480, 72.280], ["M9", 196.480, 66.880], ["M9", 196.480, 61.480], ["M9", 304.480, 72.280], ["M9", 304.480, 66.880], ["M9", 304.480, 61.480], ["M9", 299.080, 72.280], ["M9", 299.080, 66.880], ["M9", 299.080, 61.480]]
