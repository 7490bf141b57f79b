run,column,row,x_um,y_um
signoff,0,3,0.000,29.586
signoff,0,6,0.000,59.173
signoff,1,1,9.965,9.862
signoff,1,7,9.965,69.035
signoff,1,10,9.965,98.621
signoff,1,17,9.965,167.656
signoff,1,18,9.965,177.518
signoff,2,0,19.930,0.000
signoff,2,1,19.930,9.862
signoff,2,3,19.930,29.586
signoff,2,5,19.930,49.311
signoff,2,8,19.930,78.897
signoff,2,10,19.930,98.621
signoff,2,18,19.930,177.518
signoff,3,6,29.895,59.173
signoff,3,9,29.895,88.759
signoff,3,11,29.895,108.483
signoff,3,12,29.895,118.345
signoff,3,16,29.895,157.794
signoff,3,17,29.895,167.656
signoff,4,9,39.860,88.759
signoff,5,0,49.825,0.000
signoff,5,9,49.825,88.759
signoff,6,2,59.790,19.724
signoff,6,5,59.790,49.311
signoff,6,6,59.790,59.173
signoff,6,8,59.790,78.897
signoff,6,9,59.790,88.759
signoff,6,10,59.790,98.621
signoff,6,12,59.790,118.345
signoff,6,13,59.790,128.207
signoff,7,10,69.755,98.621
signoff,8,6,79.719,59.173
signoff,9,9,89.684,88.759
signoff,9,18,89.684,177.518
signoff,10,5,99.649,49.311
signoff,10,8,99.649,78.897
signoff,10,9,99.649,88.759
signoff,10,12,99.649,118.345
signoff,11,0,109.614,0.000
signoff,11,7,109.614,69.035
signoff,11,13,109.614,128.207
signoff,11,16,109.614,157.794
signoff,13,1,129.544,9.862
signoff,14,7,139.509,69.035
signoff,14,9,139.509,88.759
signoff,15,9,149.474,88.759
signoff,16,3,159.439,29.586
signoff,16,5,159.439,49.311
signoff,16,12,159.439,118.345
signoff,17,6,169.404,59.173
signoff,17,8,169.404,78.897
signoff,17,12,169.404,118.345
signoff,17,13,169.404,128.207
signoff,17,14,169.404,138.069
signoff,17,15,169.404,147.932
signoff,17,18,169.404,177.518
signoff,18,8,179.369,78.897
signoff,19,6,189.334,59.173
signoff,20,6,199.299,59.173
signoff,20,8,199.299,78.897
signoff,20,11,199.299,108.483
signoff,20,16,199.299,157.794
signoff,20,18,199.299,177.518
signoff,21,0,209.264,0.000
signoff,21,1,209.264,9.862
signoff,21,2,209.264,19.724
signoff,21,3,209.264,29.586
signoff,21,5,209.264,49.311
signoff,21,6,209.264,59.173
signoff,21,8,209.264,78.897
signoff,21,11,209.264,108.483
signoff,21,12,209.264,118.345
signoff,21,15,209.264,147.932
signoff,22,4,219.228,39.448
signoff,22,5,219.228,49.311
signoff,22,6,219.228,59.173
signoff,22,8,219.228,78.897
signoff,22,11,219.228,108.483
signoff,22,12,219.228,118.345
signoff,22,14,219.228,138.069
signoff,23,0,229.193,0.000
signoff,23,1,229.193,9.862
signoff,23,6,229.193,59.173
signoff,23,8,229.193,78.897
signoff,23,16,229.193,157.794
signoff,24,8,239.158,78.897
signoff,24,9,239.158,88.759
signoff,24,10,239.158,98.621
signoff,24,11,239.158,108.483
signoff,24,13,239.158,128.207
signoff,24,16,239.158,157.794
signoff,25,6,249.123,59.173
signoff,25,10,249.123,98.621
signoff,25,11,249.123,108.483
signoff,25,12,249.123,118.345
signoff,25,13,249.123,128.207
signoff,25,14,249.123,138.069
signoff,25,16,249.123,157.794
signoff,26,6,259.088,59.173
signoff,26,7,259.088,69.035
signoff,26,8,259.088,78.897
signoff,26,10,259.088,98.621
signoff,26,11,259.088,108.483
signoff,27,8,269.053,78.897
signoff,27,9,269.053,88.759
signoff,27,12,269.053,118.345
