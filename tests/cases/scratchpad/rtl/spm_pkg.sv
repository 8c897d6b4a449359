//==============================================================================
// spm_pkg.sv  Scratchpad code layout shared by its modules
//==============================================================================
package spm_pkg;
  // Data bit k takes the k-th Hamming position from 3 up that is not a
  // power of two
  function automatic int position(int k);
    int value = k + 3;
    for (int j = 2; (1 << j) - j - 1 <= k; j++) value++;
    return value;
  endfunction
endpackage
