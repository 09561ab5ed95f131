VERSION 5.8 ;
MACRO sched_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 50 ;
END sched_slice
END LIBRARY
