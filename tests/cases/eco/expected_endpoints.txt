3 endpoints changed: 2 function, 1 new register
  port:y  function
  r1/D  function
  r3/D  new register
