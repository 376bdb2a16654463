# Written by make eco-release-sums from the release run's build/; ECOs check their base against it
c197deba67e9f95188f4eba3af0578175eb5d52f4241b7a6810782ac9e23ec8c  cdd_lane/final/cdd_lane.def
7e043e3e79c042064dde55419c9c56ce71f06c6b68c15687f4c19948cb38e6ab  cdd_lane/final/cdd_lane.v
dc6232447c66400fc7c3d382b241b96d459c638516f202a740fdffc5e0431645  cdd_lane/synth/cdd_lane.v
32f2d55c10f4aaf5ec2a52c0d2988fb2a4584d6884d2b69311f4673d61bcceee  cdd_top/final/cdd_top.def
58891e9974eff7a4e725d4c7f73749a58c4259952e0946961fec36990e34594d  cdd_top/final/cdd_top.v
2c51e8dc1eaf41d4c050a128383fcec674a18964902586501c0116d30aae2306  cdd_top/synth/cdd_top.v
