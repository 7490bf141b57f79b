run,column,row,x_um,y_um
signoff,0,3,0.000,28.929
signoff,0,6,0.000,57.857
signoff,1,1,9.998,9.643
signoff,1,7,9.998,67.500
signoff,1,10,9.998,96.429
signoff,1,12,9.998,115.714
signoff,2,0,19.996,0.000
signoff,2,1,19.996,9.643
signoff,2,3,19.996,28.929
signoff,2,5,19.996,48.214
signoff,5,0,49.991,0.000
signoff,5,2,49.991,19.286
signoff,5,5,49.991,48.214
signoff,5,13,49.991,125.357
signoff,6,2,59.989,19.286
signoff,6,12,59.989,115.714
signoff,6,13,59.989,125.357
signoff,7,1,69.987,9.643
signoff,7,10,69.987,96.429
signoff,8,1,79.985,9.643
signoff,8,3,79.985,28.929
signoff,8,6,79.985,57.857
signoff,8,13,79.985,125.357
signoff,9,2,89.983,19.286
signoff,9,6,89.983,57.857
signoff,9,9,89.983,86.786
signoff,10,0,99.981,0.000
signoff,10,2,99.981,19.286
signoff,11,0,109.979,0.000
signoff,11,13,109.979,125.357
signoff,12,1,119.977,9.643
signoff,12,2,119.977,19.286
signoff,13,1,129.975,9.643
signoff,13,2,129.975,19.286
signoff,13,3,129.975,28.929
signoff,13,11,129.975,106.071
signoff,14,1,139.973,9.643
signoff,14,2,139.973,19.286
signoff,15,2,149.972,19.286
signoff,15,12,149.972,115.714
signoff,16,3,159.970,28.929
signoff,16,12,159.970,115.714
signoff,17,0,169.968,0.000
signoff,17,1,169.968,9.643
signoff,17,6,169.968,57.857
signoff,17,12,169.968,115.714
signoff,17,13,169.968,125.357
signoff,18,2,179.966,19.286
signoff,18,5,179.966,48.214
signoff,18,6,179.966,57.857
signoff,18,8,179.966,77.143
signoff,19,2,189.964,19.286
signoff,19,5,189.964,48.214
signoff,19,6,189.964,57.857
signoff,19,8,189.964,77.143
signoff,19,10,189.964,96.429
seed2,0,3,0.000,28.929
seed2,0,6,0.000,57.857
seed2,0,7,0.000,67.500
seed2,0,9,0.000,86.786
seed2,1,4,9.998,38.571
seed2,1,5,9.998,48.214
seed2,1,6,9.998,57.857
seed2,1,8,9.998,77.143
seed2,1,9,9.998,86.786
seed2,1,13,9.998,125.357
seed2,2,4,19.996,38.571
seed2,2,8,19.996,77.143
seed2,2,13,19.996,125.357
seed2,4,1,39.992,9.643
seed2,4,2,39.992,19.286
seed2,4,13,39.992,125.357
seed2,5,1,49.991,9.643
seed2,5,2,49.991,19.286
seed2,5,3,49.991,28.929
seed2,5,7,49.991,67.500
seed2,5,10,49.991,96.429
seed2,6,2,59.989,19.286
seed2,6,3,59.989,28.929
seed2,6,11,59.989,106.071
seed2,7,0,69.987,0.000
seed2,7,3,69.987,28.929
seed2,9,3,89.983,28.929
seed2,9,5,89.983,48.214
seed2,9,6,89.983,57.857
seed2,9,7,89.983,67.500
seed2,9,12,89.983,115.714
seed2,10,2,99.981,19.286
seed2,10,4,99.981,38.571
seed2,10,13,99.981,125.357
seed2,11,13,109.979,125.357
seed2,12,3,119.977,28.929
seed2,12,13,119.977,125.357
seed2,13,2,129.975,19.286
seed2,13,3,129.975,28.929
seed2,13,4,129.975,38.571
seed2,13,8,129.975,77.143
seed2,13,13,129.975,125.357
seed2,14,13,139.973,125.357
seed2,16,2,159.970,19.286
seed2,18,2,179.966,19.286
seed2,18,3,179.966,28.929
seed2,18,4,179.966,38.571
seed2,18,5,179.966,48.214
seed2,18,6,179.966,57.857
seed2,18,10,179.966,96.429
seed2,18,11,179.966,106.071
seed2,18,12,179.966,115.714
seed2,19,0,189.964,0.000
seed2,19,1,189.964,9.643
seed2,19,2,189.964,19.286
seed2,19,5,189.964,48.214
seed3,0,1,0.000,9.643
seed3,0,5,0.000,48.214
seed3,0,6,0.000,57.857
seed3,0,7,0.000,67.500
seed3,0,10,0.000,96.429
seed3,1,3,9.998,28.929
seed3,1,9,9.998,86.786
seed3,1,11,9.998,106.071
seed3,2,1,19.996,9.643
seed3,2,5,19.996,48.214
seed3,2,10,19.996,96.429
seed3,2,12,19.996,115.714
seed3,2,13,19.996,125.357
seed3,3,0,29.994,0.000
seed3,3,3,29.994,28.929
seed3,3,5,29.994,48.214
seed3,3,12,29.994,115.714
seed3,3,13,29.994,125.357
seed3,5,0,49.991,0.000
seed3,5,2,49.991,19.286
seed3,5,6,49.991,57.857
seed3,5,7,49.991,67.500
seed3,5,10,49.991,96.429
seed3,6,1,59.989,9.643
seed3,7,2,69.987,19.286
seed3,8,1,79.985,9.643
seed3,8,3,79.985,28.929
seed3,9,1,89.983,9.643
seed3,9,3,89.983,28.929
seed3,10,2,99.981,19.286
seed3,10,13,99.981,125.357
seed3,11,13,109.979,125.357
seed3,12,3,119.977,28.929
seed3,12,12,119.977,115.714
seed3,13,8,129.975,77.143
seed3,13,13,129.975,125.357
seed3,14,0,139.973,0.000
seed3,14,1,139.973,9.643
seed3,14,2,139.973,19.286
seed3,14,13,139.973,125.357
seed3,15,3,149.972,28.929
seed3,15,13,149.972,125.357
seed3,16,2,159.970,19.286
seed3,16,13,159.970,125.357
seed3,17,1,169.968,9.643
seed3,18,0,179.966,0.000
seed3,18,3,179.966,28.929
seed3,18,4,179.966,38.571
seed3,18,6,179.966,57.857
seed3,18,7,179.966,67.500
seed3,18,9,179.966,86.786
seed3,18,12,179.966,115.714
seed3,19,2,189.964,19.286
seed3,19,7,189.964,67.500
seed3,19,8,189.964,77.143
seed3,19,10,189.964,96.429
seed4,0,11,0.000,106.071
seed4,1,2,9.998,19.286
seed4,1,6,9.998,57.857
seed4,1,8,9.998,77.143
seed4,1,13,9.998,125.357
seed4,2,1,19.996,9.643
seed4,2,4,19.996,38.571
seed4,2,5,19.996,48.214
seed4,2,6,19.996,57.857
seed4,2,9,19.996,86.786
seed4,2,13,19.996,125.357
seed4,4,1,39.992,9.643
seed4,4,12,39.992,115.714
seed4,4,13,39.992,125.357
seed4,5,4,49.991,38.571
seed4,5,5,49.991,48.214
seed4,5,7,49.991,67.500
seed4,5,12,49.991,115.714
seed4,6,0,59.989,0.000
seed4,6,1,59.989,9.643
seed4,6,2,59.989,19.286
seed4,7,1,69.987,9.643
seed4,7,3,69.987,28.929
seed4,7,12,69.987,115.714
seed4,8,8,79.985,77.143
seed4,8,13,79.985,125.357
seed4,9,1,89.983,9.643
seed4,9,2,89.983,19.286
seed4,9,5,89.983,48.214
seed4,10,1,99.981,9.643
seed4,10,3,99.981,28.929
seed4,11,1,109.979,9.643
seed4,12,1,119.977,9.643
seed4,12,13,119.977,125.357
seed4,13,1,129.975,9.643
seed4,13,2,129.975,19.286
seed4,13,3,129.975,28.929
seed4,13,13,129.975,125.357
seed4,14,0,139.973,0.000
seed4,14,1,139.973,9.643
seed4,14,2,139.973,19.286
seed4,14,3,139.973,28.929
seed4,15,0,149.972,0.000
seed4,15,1,149.972,9.643
seed4,15,12,149.972,115.714
seed4,16,2,159.970,19.286
seed4,16,12,159.970,115.714
seed4,17,1,169.968,9.643
seed4,17,4,169.968,38.571
seed4,18,4,179.966,38.571
seed4,18,5,179.966,48.214
seed4,18,11,179.966,106.071
seed4,18,12,179.966,115.714
seed4,19,2,189.964,19.286
seed4,19,5,189.964,48.214
seed4,19,11,189.964,106.071
seed6,0,5,0.000,48.214
seed6,0,10,0.000,96.429
seed6,1,3,9.998,28.929
seed6,1,7,9.998,67.500
seed6,1,10,9.998,96.429
seed6,2,0,19.996,0.000
seed6,2,1,19.996,9.643
seed6,2,2,19.996,19.286
seed6,2,5,19.996,48.214
seed6,2,6,19.996,57.857
seed6,2,7,19.996,67.500
seed6,2,12,19.996,115.714
seed6,4,1,39.992,9.643
seed6,4,12,39.992,115.714
seed6,5,0,49.991,0.000
seed6,5,8,49.991,77.143
seed6,5,13,49.991,125.357
seed6,8,1,79.985,9.643
seed6,8,2,79.985,19.286
seed6,8,3,79.985,28.929
seed6,8,13,79.985,125.357
seed6,9,3,89.983,28.929
seed6,9,9,89.983,86.786
seed6,9,12,89.983,115.714
seed6,9,13,89.983,125.357
seed6,10,0,99.981,0.000
seed6,10,2,99.981,19.286
seed6,10,13,99.981,125.357
seed6,11,0,109.979,0.000
seed6,11,13,109.979,125.357
seed6,12,2,119.977,19.286
seed6,12,3,119.977,28.929
seed6,12,5,119.977,48.214
seed6,12,12,119.977,115.714
seed6,13,2,129.975,19.286
seed6,13,3,129.975,28.929
seed6,13,4,129.975,38.571
seed6,13,5,129.975,48.214
seed6,13,7,129.975,67.500
seed6,15,1,149.972,9.643
seed6,16,2,159.970,19.286
seed6,16,3,159.970,28.929
seed6,16,13,159.970,125.357
seed6,17,2,169.968,19.286
seed6,17,7,169.968,67.500
seed6,18,0,179.966,0.000
seed6,18,3,179.966,28.929
seed6,18,4,179.966,38.571
seed6,18,5,179.966,48.214
seed6,18,7,179.966,67.500
seed6,18,12,179.966,115.714
seed6,19,2,189.964,19.286
seed6,19,4,189.964,38.571
seed6,19,7,189.964,67.500
seed6,19,8,189.964,77.143
seed6,19,11,189.964,106.071
