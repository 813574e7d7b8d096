# SHA-256 of the final database (OpenDB) of every release, and its place in
# the build folder. make release-check compares a build with this list.
#
# release  revision  sha256                                                            database
1.0        a         a3aef7ef614945cdf3ba129080ae24b7a58db083ef6b273a3648de27de11587f  a/final.odb
1.0        b         a4ccfb34569258eba7b99e9ddcb98c089a64bea8ac83eeadd2e6e76771a41527  b/final.odb
1.1        a         ce84ca64e8e36b67b579faa57f2a26d7742196692aa8ed786c57c20bb775510c  eco/held_rates/a/final.odb
1.1        b         f6c0578fa04bfe22ce2c138b03d66c4f1df97db9ad2291dcf1ee981636989223  eco/held_rates/b/final.odb
1.2        a         2662c21796faaa3bb6d3b65b3b447f28df26962adc92cc02a6bdf43e5b170e85  eco/ready_reset/a/final.odb
1.2        b         34adec938d3a8c90d1ee66be060b3f9ecfaf138704d431ec39e3afd201923248  eco/ready_reset/b/final.odb
1.3        a         b27d65cc476a798b298a79224f103643b4ed3cc22708b00da643fb64b0c662d8  eco/report_hold/a/final.odb
1.3        b         241db9d66e00f87355e7c1773de40cdceb9a1af8ceaca9ca70cc72dc9fdcd1d8  eco/report_hold/b/final.odb
