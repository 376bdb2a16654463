# Written by make eco-release-sums from the release run's build/; ECOs check their base against it
c197deba67e9f95188f4eba3af0578175eb5d52f4241b7a6810782ac9e23ec8c  cdd_lane/final/cdd_lane.def
7e043e3e79c042064dde55419c9c56ce71f06c6b68c15687f4c19948cb38e6ab  cdd_lane/final/cdd_lane.v
dc6232447c66400fc7c3d382b241b96d459c638516f202a740fdffc5e0431645  cdd_lane/synth/cdd_lane.v
258a95899997a2e977e77bdfcbb1a113fbaa1c1210a83dca4b1705477be90b1b  cdd_top/final/cdd_top.def
956afaf769a21704a35b056b879dc54746ec0732af578c09315dc06e37964ff8  cdd_top/final/cdd_top.v
2c51e8dc1eaf41d4c050a128383fcec674a18964902586501c0116d30aae2306  cdd_top/synth/cdd_top.v
