run,column,row,x_um,y_um
signoff,0,3,0.000,29.586
signoff,1,1,9.965,9.862
signoff,1,10,9.965,98.621
signoff,2,0,19.930,0.000
signoff,2,1,19.930,9.862
signoff,2,3,19.930,29.586
signoff,2,5,19.930,49.311
signoff,2,8,19.930,78.897
signoff,2,10,19.930,98.621
signoff,2,18,19.930,177.518
signoff,3,6,29.895,59.173
signoff,3,8,29.895,78.897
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
signoff,10,0,99.649,0.000
signoff,10,5,99.649,49.311
signoff,10,8,99.649,78.897
signoff,10,9,99.649,88.759
signoff,10,12,99.649,118.345
signoff,11,0,109.614,0.000
signoff,11,4,109.614,39.448
signoff,11,7,109.614,69.035
signoff,11,13,109.614,128.207
signoff,11,16,109.614,157.794
signoff,12,9,119.579,88.759
signoff,13,1,129.544,9.862
signoff,14,7,139.509,69.035
signoff,14,9,139.509,88.759
signoff,15,9,149.474,88.759
signoff,16,0,159.439,0.000
signoff,16,3,159.439,29.586
signoff,16,5,159.439,49.311
signoff,16,12,159.439,118.345
signoff,17,0,169.404,0.000
signoff,17,6,169.404,59.173
signoff,17,8,169.404,78.897
signoff,17,12,169.404,118.345
signoff,17,13,169.404,128.207
signoff,17,14,169.404,138.069
signoff,17,15,169.404,147.932
signoff,17,17,169.404,167.656
signoff,17,18,169.404,177.518
signoff,18,8,179.369,78.897
signoff,19,6,189.334,59.173
signoff,20,6,199.299,59.173
signoff,20,8,199.299,78.897
signoff,20,11,199.299,108.483
signoff,20,18,199.299,177.518
signoff,21,0,209.264,0.000
signoff,21,2,209.264,19.724
signoff,21,3,209.264,29.586
signoff,21,5,209.264,49.311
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
signoff,23,3,229.193,29.586
signoff,23,6,229.193,59.173
signoff,23,8,229.193,78.897
signoff,23,16,229.193,157.794
signoff,24,5,239.158,49.311
signoff,24,6,239.158,59.173
signoff,24,8,239.158,78.897
signoff,24,9,239.158,88.759
signoff,24,10,239.158,98.621
signoff,24,11,239.158,108.483
signoff,24,13,239.158,128.207
signoff,25,6,249.123,59.173
signoff,25,7,249.123,69.035
signoff,25,10,249.123,98.621
signoff,25,11,249.123,108.483
signoff,25,12,249.123,118.345
signoff,25,13,249.123,128.207
signoff,26,1,259.088,9.862
signoff,26,6,259.088,59.173
signoff,26,7,259.088,69.035
signoff,26,8,259.088,78.897
signoff,26,10,259.088,98.621
signoff,26,11,259.088,108.483
signoff,27,8,269.053,78.897
seed2,0,3,0.000,29.586
seed2,0,6,0.000,59.173
seed2,0,9,0.000,88.759
seed2,1,5,9.965,49.311
seed2,1,8,9.965,78.897
seed2,1,9,9.965,88.759
seed2,1,13,9.965,128.207
seed2,2,2,19.930,19.724
seed2,2,4,19.930,39.448
seed2,2,8,19.930,78.897
seed2,2,10,19.930,98.621
seed2,3,5,29.895,49.311
seed2,3,7,29.895,69.035
seed2,3,8,29.895,78.897
seed2,5,1,49.825,9.862
seed2,5,2,49.825,19.724
seed2,5,7,49.825,69.035
seed2,5,10,49.825,98.621
seed2,5,15,49.825,147.932
seed2,5,17,49.825,167.656
seed2,5,18,49.825,177.518
seed2,6,3,59.790,29.586
seed2,6,8,59.790,78.897
seed2,6,9,59.790,88.759
seed2,6,10,59.790,98.621
seed2,6,11,59.790,108.483
seed2,6,12,59.790,118.345
seed2,6,14,59.790,138.069
seed2,6,18,59.790,177.518
seed2,7,0,69.755,0.000
seed2,7,4,69.755,39.448
seed2,7,9,69.755,88.759
seed2,7,16,69.755,157.794
seed2,7,17,69.755,167.656
seed2,9,6,89.684,59.173
seed2,9,14,89.684,138.069
seed2,10,4,99.649,39.448
seed2,10,5,99.649,49.311
seed2,10,14,99.649,138.069
seed2,11,0,109.614,0.000
seed2,11,8,109.614,78.897
seed2,11,9,109.614,88.759
seed2,11,10,109.614,98.621
seed2,11,13,109.614,128.207
seed2,11,17,109.614,167.656
seed2,13,15,129.544,147.932
seed2,14,9,139.509,88.759
seed2,16,0,159.439,0.000
seed2,16,7,159.439,69.035
seed2,16,10,159.439,98.621
seed2,16,11,159.439,108.483
seed2,16,15,159.439,147.932
seed2,17,0,169.404,0.000
seed2,17,7,169.404,69.035
seed2,17,8,169.404,78.897
seed2,17,9,169.404,88.759
seed2,17,10,169.404,98.621
seed2,17,12,169.404,118.345
seed2,17,13,169.404,128.207
seed2,17,15,169.404,147.932
seed2,17,16,169.404,157.794
seed2,18,17,179.369,167.656
seed2,19,9,189.334,88.759
seed2,20,4,199.299,39.448
seed2,20,10,199.299,98.621
seed2,20,11,199.299,108.483
seed2,20,12,199.299,118.345
seed2,20,13,199.299,128.207
seed2,21,2,209.264,19.724
seed2,21,3,209.264,29.586
seed2,21,10,209.264,98.621
seed2,21,12,209.264,118.345
seed2,21,13,209.264,128.207
seed2,22,0,219.228,0.000
seed2,22,2,219.228,19.724
seed2,22,4,219.228,39.448
seed2,22,6,219.228,59.173
seed2,22,7,219.228,69.035
seed2,22,8,219.228,78.897
seed2,22,9,219.228,88.759
seed2,22,11,219.228,108.483
seed2,22,12,219.228,118.345
seed2,22,16,219.228,157.794
seed2,22,17,219.228,167.656
seed2,23,1,229.193,9.862
seed2,23,3,229.193,29.586
seed2,23,6,229.193,59.173
seed2,23,7,229.193,69.035
seed2,23,9,229.193,88.759
seed2,23,11,229.193,108.483
seed2,23,12,229.193,118.345
seed2,23,13,229.193,128.207
seed2,23,15,229.193,147.932
seed2,23,16,229.193,157.794
seed2,24,2,239.158,19.724
seed2,24,12,239.158,118.345
seed2,24,13,239.158,128.207
seed2,24,14,239.158,138.069
seed2,24,16,239.158,157.794
seed2,25,5,249.123,49.311
seed2,25,6,249.123,59.173
seed2,25,8,249.123,78.897
seed2,25,11,249.123,108.483
seed2,25,12,249.123,118.345
seed2,26,9,259.088,88.759
seed2,26,10,259.088,98.621
seed2,27,6,269.053,59.173
seed3,0,1,0.000,9.862
seed3,0,5,0.000,49.311
seed3,0,6,0.000,59.173
seed3,0,10,0.000,98.621
seed3,1,0,9.965,0.000
seed3,1,3,9.965,29.586
seed3,1,9,9.965,88.759
seed3,1,11,9.965,108.483
seed3,2,1,19.930,9.862
seed3,2,5,19.930,49.311
seed3,2,9,19.930,88.759
seed3,2,10,19.930,98.621
seed3,2,11,19.930,108.483
seed3,2,12,19.930,118.345
seed3,2,13,19.930,128.207
seed3,2,18,19.930,177.518
seed3,3,0,29.895,0.000
seed3,3,3,29.895,29.586
seed3,3,4,29.895,39.448
seed3,3,5,29.895,49.311
seed3,3,8,29.895,78.897
seed3,3,12,29.895,118.345
seed3,3,13,29.895,128.207
seed3,3,14,29.895,138.069
seed3,4,9,39.860,88.759
seed3,5,2,49.825,19.724
seed3,5,6,49.825,59.173
seed3,5,7,49.825,69.035
seed3,5,9,49.825,88.759
seed3,5,10,49.825,98.621
seed3,5,16,49.825,157.794
seed3,6,1,59.790,9.862
seed3,6,4,59.790,39.448
seed3,6,5,59.790,49.311
seed3,6,6,59.790,59.173
seed3,6,7,59.790,69.035
seed3,6,9,59.790,88.759
seed3,6,10,59.790,98.621
seed3,6,11,59.790,108.483
seed3,6,14,59.790,138.069
seed3,6,16,59.790,157.794
seed3,7,9,69.755,88.759
seed3,7,11,69.755,108.483
seed3,7,14,69.755,138.069
seed3,9,9,89.684,88.759
seed3,10,9,99.649,88.759
seed3,11,4,109.614,39.448
seed3,11,8,109.614,78.897
seed3,11,9,109.614,88.759
seed3,11,10,109.614,98.621
seed3,12,0,119.579,0.000
seed3,14,13,139.509,128.207
seed3,16,8,159.439,78.897
seed3,16,9,159.439,88.759
seed3,16,13,159.439,128.207
seed3,16,18,159.439,177.518
seed3,17,1,169.404,9.862
seed3,17,4,169.404,39.448
seed3,17,6,169.404,59.173
seed3,17,7,169.404,69.035
seed3,17,8,169.404,78.897
seed3,17,9,169.404,88.759
seed3,17,11,169.404,108.483
seed3,17,16,169.404,157.794
seed3,17,17,169.404,167.656
seed3,18,9,179.369,88.759
seed3,18,18,179.369,177.518
seed3,20,0,199.299,0.000
seed3,20,3,199.299,29.586
seed3,20,4,199.299,39.448
seed3,20,5,199.299,49.311
seed3,20,7,199.299,69.035
seed3,20,10,199.299,98.621
seed3,20,11,199.299,108.483
seed3,20,13,199.299,128.207
seed3,20,16,199.299,157.794
seed3,20,17,199.299,167.656
seed3,20,18,199.299,177.518
seed3,21,0,209.264,0.000
seed3,21,5,209.264,49.311
seed3,21,9,209.264,88.759
seed3,21,10,209.264,98.621
seed3,21,12,209.264,118.345
seed3,21,18,209.264,177.518
seed3,22,0,219.228,0.000
seed3,22,3,219.228,29.586
seed3,22,5,219.228,49.311
seed3,22,9,219.228,88.759
seed3,22,16,219.228,157.794
seed3,22,17,219.228,167.656
seed3,23,5,229.193,49.311
seed3,23,6,229.193,59.173
seed3,23,10,229.193,98.621
seed3,23,16,229.193,157.794
seed3,24,0,239.158,0.000
seed3,24,2,239.158,19.724
seed3,24,7,239.158,69.035
seed3,24,8,239.158,78.897
seed3,24,11,239.158,108.483
seed3,25,3,249.123,29.586
seed3,25,8,249.123,78.897
seed3,25,9,249.123,88.759
seed3,25,12,249.123,118.345
seed3,25,13,249.123,128.207
seed3,26,7,259.088,69.035
seed3,26,9,259.088,88.759
seed3,26,10,259.088,98.621
